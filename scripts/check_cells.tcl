# ============================================================================
# check_cells.tcl          Hold buffers, Vt mix, utilization and outline
# ============================================================================

# Run from the project's root: openroad -exit scripts/check_cells.tcl
# CHECK_ODB and CHECK_SYNTH name other files than the final ones.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set failures 0
proc judge {passed text} {
    global failures
    puts [format "%-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} { incr failures }
}

proc give_up {text} {
    puts "FAIL  $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set hold_share_max    8.0
set slvt_share_max   35.0
set aspect_target     1.3
set aspect_tolerance  0.05
set start_util_target 54.0
set start_util_band   1.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set odb_file   [setting CHECK_ODB build/ohp/7_eco.odb]
set synth_file [setting CHECK_SYNTH build/ohp/1_synth.v]
foreach file [list $odb_file $synth_file] {
    if {![file readable $file]} { give_up "missing file $file" }
}
if {[catch {read_db $odb_file} message]} { give_up "cannot read $odb_file: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Logic cells: core cells other than fill, decap and taps
proc is_logic {master} {
    if {[$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Cells as placed
# ----------------------------------------------------------------------------

set logic_count 0
set logic_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
        set placed_area [expr {$placed_area + [area_um2 $master]}]
    }
    if {![is_logic $master]} continue
    incr logic_count
    set logic_area [expr {$logic_area + [area_um2 $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
    # Hold repair names its buffers hold*, in the flow and in the ECO
    if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area_um2 $master]}]
    }
}
if {$logic_count == 0} { give_up "no logic cell in $odb_file" }

set hold_share [expr {100.0 * $hold_area / $logic_area}]
judge [expr {$hold_share < $hold_share_max}] [format \
    "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 cell area (limit under %.0f%%)" \
    $hold_count $hold_area $hold_share $logic_area $hold_share_max]

set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
judge [expr {$slvt_share <= $slvt_share_max}] [format \
    "SLVT cells %d of %d, %.1f%% (limit %.0f%%)" $slvt_count $logic_count $slvt_share $slvt_share_max]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format \
    "die %.2f x %.2f um, aspect %.3f (target %.2f within %.2f)" \
    $die_width $die_height $aspect $aspect_target $aspect_tolerance]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Starting utilization counts the synthesized cells and the macros over the
# core. Every instance line of the netlist must name a cell of the database.
set file [open $synth_file]
set synth_area 0.0
set synth_count 0
while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\($} $line -> cell name]} continue
    if {$cell in {module input output wire assign}} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        close $file
        give_up "$synth_file: no cell $cell for instance $name"
    }
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [area_um2 $master]}]
        incr synth_count
    }
}
close $file
if {$synth_count == 0} { give_up "$synth_file: no cell instance found" }

set start_util [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
judge [expr {abs($start_util - $start_util_target) <= $start_util_band}] [format \
    "starting utilization %.1f%%: %d cells %.1f um2 and macros %.1f um2 over core %.1f um2\
     (target %.0f%% within %.0f)" $start_util $synth_count $synth_area $macro_area $core_area \
    $start_util_target $start_util_band]

set final_util [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
puts [format "INFO  final utilization %.1f%%: cells and taps %.1f um2 and macros %.1f um2" \
    $final_util $placed_area $macro_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_cells: $failures targets missed"
    exit 1
}
puts "check_cells: all targets met"
exit 0
