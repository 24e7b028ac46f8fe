# Placed-design checks for CI

source flow/common.tcl
read_stage_input

# Judge the functional constraints as signed off, with the test pins held
unset -nocomplain ::env(BUSHLARK_FLOW_SDC)
read_stage_constraints
set block [ord::get_db_block]
set failures 0

# Report a result and count failures
proc verdict {name good detail} {
    upvar failures failures
    if {$good} {
        puts "check: pass $name $detail"
    } else {
        puts "check: FAIL $name $detail"
        incr failures
    }
}

# Constraints reach every endpoint
# Scan inputs that nothing drives yet wait for the chains to be stitched, so
# they are counted apart, as the early sign-off run does.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set findings {}
set unstitched 0
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} continue
    if {[regexp {^(.*)/(SCD|SCE)$} $line -> owner pin]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    lappend findings $line
}
verdict constrained [expr {[llength $findings] == 0}] "[llength $findings] unconstrained items, $unstitched scan inputs not stitched yet"
foreach line [lrange $findings 0 19] {
    puts "check:   $line"
}

# SRAMs and pads are legal
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} continue
    set box [$inst getBBox]
    set inside [expr {[$master isBlock] ? $core : $die}]
    set problems {}
    if {![$inst isPlaced]} {
        lappend problems unplaced
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend problems "off the 0.005 um grid"
    }
    if {[$box xMin] < [$inside xMin] || [$box yMin] < [$inside yMin] || [$box xMax] > [$inside xMax] || [$box yMax] > [$inside yMax]} {
        lappend problems "outside the [expr {[$master isBlock] ? {core} : {die}}]"
    }
    if {[$master isBlock]} {
        lappend macros $inst
        verdict macro [expr {[llength $problems] == 0}] "[$inst getName] [join $problems {, }]"
    } elseif {[llength $problems]} {
        verdict pad 0 "[$inst getName] [join $problems {, }]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} {
            verdict overlap 0 "[$first getName] and [$second getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 8}] "[llength $macros] SRAMs found"

# Every supply pin reaches the grid
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict power_grid $connected "$net [expr {$connected ? {} : $message}]"
}

puts "check: $failures failed"
if {$failures} {
    exit 1
}
