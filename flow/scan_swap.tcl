# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin and connect its enable
# The two cells differ in pin count, which swapMaster refuses, so each flop is
# rebuilt under its own name with its connections. The scan input stays open
# until the chains are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
}
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops rebuilt as scan flops"
