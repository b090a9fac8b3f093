# ============================================================================
# dump_instances.tcl       Instance boxes and data fanout as CSV
# ============================================================================

set_thread_count 2

set database $::env(DATABASE)
set output   $::env(OUTPUT)
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instances [$block getInsts]
if {[llength $instances] == 0} {
    error "dump_instances: $database has no instances"
}

# Row numbers
set number 0
foreach inst $instances {
    set row($inst) $number
    incr number
}

set file [open $output w]
puts $file "row,name,master,kind,x0,y0,x1,y1,clock,fanout"

set die [$block getDieArea]
puts $file [format "-1,die,die,die,%.3f,%.3f,%.3f,%.3f,0," \
    [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# A clock pin among the sinks marks the driver as a clock cell and is left
# out of its fanout, so data cones stop at the registers.
foreach inst $instances {
    set clock 0
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} { continue }
            set pin [$sink getMTerm]
            if {[$pin getSigType] eq "CLOCK" || [string tolower [$pin getName]] eq "clk"} {
                set clock 1
            } else {
                lappend sinks $row([$sink getInst])
            }
        }
    }

    set master [$inst getMaster]
    set box    [$inst getBBox]
    set name   "\"[string map {\" \"\"} [$inst getName]]\""
    puts $file [format "%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%s" \
        $row($inst) $name [$master getName] [$master getType] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] \
        $clock [join [lsort -integer -unique $sinks] " "]]
}
close $file
puts "dump_instances: [llength $instances] instances of $database in $output"
