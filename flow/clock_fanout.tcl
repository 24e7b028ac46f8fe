# Clock-net fanout check
# The kit's Liberty gives every output a default_max_fanout of 8, and the
# clock stage builds and edits its nets by script. The stage stops here if a
# clock net has more loads than that, naming each such net and its loads.
proc check_clock_fanout {block limit} {
    set over 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        incr nets
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $loads] > $limit} {
            puts "cts: FAIL [$net getName] drives [llength $loads] loads (at most $limit): [join $loads { }]"
            incr over
        }
    }
    if {$nets == 0} {
        error "cts: no clock net found"
    }
    if {$over} {
        error "cts: $over of $nets clock nets drive more than $limit loads"
    }
    puts "cts: all $nets clock nets drive at most $limit loads"
}
