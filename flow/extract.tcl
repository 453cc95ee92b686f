# ==============================================================================
# extract.tcl: parasitics of the routed block
# ==============================================================================

# A session that has its layout loaded already sources this file as it is
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(ODB_FILE)
}

# ------------------------------------------------------------------------------
# Cut resistances
# ------------------------------------------------------------------------------

# The platform's RC settings, which the flow reads for its estimates, put a
# tenth of the technology LEF's resistance on every cut layer, and the database
# keeps that. Extracted so, the nets' resistance came to a quarter of what
# sign-off's extraction finds, so the LEF's own values are put back first.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set type  ""
set restored 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type  ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
        set type $value
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr restored
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set type  ""
    }
}
close $lef
if {!$restored} {
    utl::error FLW 951 "No cut resistance found in $::env(TECH_LEF)."
}
utl::info FLW 952 "Cut resistances of $restored layers taken from $::env(TECH_LEF)."

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
if {[info exists ::extracted_nets]} {
    write_spef -nets $::extracted_nets $::env(SPEF_FILE)
} else {
    write_spef $::env(SPEF_FILE)
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's rules hold one model. Sign-off derives its slow and fast corners
# from it by scaling every capacitance, which it writes as the SPEF's
# capacitance unit, so each corner's copy is written the same way.
# CORNER_SPEF_FILES lists pairs of file and scale.
if {[info exists ::env(CORNER_SPEF_FILES)]} {
    foreach {file scale} $::env(CORNER_SPEF_FILES) {
        set nominal [open $::env(SPEF_FILE)]
        set scaled  [open $file w]
        set unit 0
        while {[gets $nominal line] >= 0} {
            if {!$unit && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
                set line "*C_UNIT [expr {$value * $scale}] $name"
                set unit 1
            }
            puts $scaled $line
        }
        close $nominal
        close $scaled
        if {!$unit} {
            utl::error FLW 953 "No capacitance unit in $::env(SPEF_FILE)."
        }
        utl::info FLW 954 "$file written with capacitance scaled by $scale."
    }
}
