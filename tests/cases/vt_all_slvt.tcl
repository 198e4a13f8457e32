# Database with every cell moved to SLVT

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each LVT and RVT cell for its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr swapped
        }
    }
}
puts "vt_all_slvt: $swapped cells moved to SLVT"
write_db $::env(CASE_TARGET_DB)
