# Parasitic extraction at each corner
#
# The kit's OpenRCX rules give nominal RC. The slow corner takes maximum RC
# and the fast one minimum RC, 12% either side of nominal, as the sign-off
# corners do. adjust_rc scales the values of the last extraction from
# nominal, not from its previous scaling, so each corner's file is written
# after one extraction and its own factor, and its total capacitance is
# checked against the nominal file's. Extraction drops the router's patches from the
# database, so a caller writes its database first, or extracts in a session
# of its own.

# Sum of the nets' total capacitance in a SPEF file
proc spef_total_cap {path} {
    set total 0.0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
        }
    }
    close $file
    return $total
}

proc extract_corners {prefix} {
    set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_nominal.spef
    set nominal [spef_total_cap ${prefix}_nominal.spef]
    if {$nominal <= 0.0} {
        error "extract: no capacitance in ${prefix}_nominal.spef"
    }
    set files [dict create]
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        set path ${prefix}_$corner.spef
        write_spef $path
        set ratio [expr {[spef_total_cap $path] / $nominal}]
        if {abs($ratio - $factor) > 0.005} {
            error "extract: $path has [format %.4f $ratio] of the nominal capacitance, not $factor"
        }
        puts "extract: $corner corner, RC x$factor (capacitance [format %.4f $ratio] of nominal), $path"
        dict set files $corner $path
    }
    return $files
}

# Annotate each corner with its own file
proc read_corner_spefs {files} {
    dict for {corner path} $files {
        read_spef -corner $corner $path
    }
}
