#!/usr/bin/env python3
"""Checks that a sign-off run read a given file, by its content.

A sign-off run's report.json lists every input with its SHA-256. The hand-off
takes a run's extracted parasitics only if that run read the revision's
layout: the file named here must stand among the run's inputs, under its own
path, with the hash of the file as it is now.
"""

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--file", required=True, help="path as the configuration names it")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            inputs = json.load(handle)["inputs"]
        recorded = inputs.get(args.file)
        if recorded is None:
            print("SIGNOFF INPUT FAILED: %s did not read %s" % (args.report, args.file))
            return 1
        actual = sha256(args.file)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("SIGNOFF INPUT FAILED: %s" % error)
        return 1
    if recorded != actual:
        print("SIGNOFF INPUT FAILED: %s read another %s (%s, now %s)" % (args.report, args.file, recorded[:12], actual[:12]))
        return 1
    print("SIGNOFF INPUT: %s read %s as it is now (%s)" % (args.report, args.file, actual[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
