# Shared timing set-up of the project's scripts

# List the Liberty files of one corner
# The clock gate's falling arc is conditional on (ENA) + (!ENA * SE). With
# scan_en held at 1 that condition is constant, so OpenSTA drops the gate's
# unconditional arc and the gated leaves see no rising edge. Sign-off removes
# the condition, and so does this proc in a copy of each sequential library
# unless edited is 0. Sessions run side by side, so each copy is written
# under a name of its own first. The caller defines fail.
proc corner_libraries {platform out corner {edited 1}} {
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {part release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set library $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release.lib.gz
            if {![file exists $library]} {
                fail "$library not found"
            }
            lappend libraries $library
        }
        set source $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        if {![file exists $source]} {
            fail "$source not found"
        }
        if {!$edited} {
            lappend libraries $source
            continue
        }
        set channel [open $source]
        set text [read $channel]
        close $channel
        set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text] == 0} {
            fail "no conditional clock gate arc found in $source"
        }
        file mkdir $out/liberty
        set copy $out/liberty/[file tail $source]
        set channel [open $copy.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid] $copy
        lappend libraries $copy
    }
    lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
    return $libraries
}

# Take the hold margin from the flow settings
proc flow_hold_margin {} {
    set margin ""
    set channel [open flow/config.mk]
    foreach line [split [read $channel] \n] {
        regexp {^\s*export\s+HOLD_SLACK_MARGIN\s*=\s*(\S+)} $line -> margin
    }
    close $channel
    if {![string is double -strict $margin]} {
        fail "no HOLD_SLACK_MARGIN in flow/config.mk"
    }
    return $margin
}
