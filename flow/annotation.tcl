# ==============================================================================
# annotation.tcl: every loaded net has parasitics
# ==============================================================================

# A driver without parasitics is timed with no wire at all, which reads the
# clock tree far too early. Drivers of nets with no load are left out.
proc check_annotation {source} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        utl::error FLW 961 "Cannot read the parasitic annotation report."
    }
    set block [ord::get_db_block]
    set bare 0
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            utl::error FLW 962 "Unannotated driver $name is not in the database."
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            if {[incr bare] <= 10} {
                utl::warn FLW 963 "No parasitics for the loaded net [$net getName] (driver $name)."
            }
        }
    }
    if {$bare} {
        utl::error FLW 964 "$bare loaded nets have no parasitics in $source."
    }
    utl::info FLW 965 "Every loaded net is annotated; $count unloaded drivers have no parasitics."
}
