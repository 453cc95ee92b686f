# ==============================================================================
# extract.tcl: parasitics of the routed block
# ==============================================================================

read_db $::env(ODB_FILE)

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
write_spef $::env(SPEF_FILE)
