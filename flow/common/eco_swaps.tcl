# Threshold swaps of the ECO, put onto the routed database as written before the extraction

set swap_path $::env(RESULTS_DIR)/5_4_eco_swaps.txt
if {![file exists $swap_path]} {
    exit
}

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set swap_file [open $swap_path]
set count 0
while {[gets $swap_file line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 935 "ECO swap of $name to $master_name: no such instance or master"
    }
    $inst swapMaster $master
    incr count
}
close $swap_file
utl::info FLW 936 "$count cells swapped to another threshold flavour"
write_db $::env(RESULTS_DIR)/5_route.odb
