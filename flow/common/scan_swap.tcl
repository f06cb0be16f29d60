# Scan flops: each DFFHQN becomes the SDFH of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$twin eq "NULL"} {
        error "scan: no SDFH twin for $master"
    }

    # The flop keeps its name and its CLK, D and QN nets. SI stays open until the
    # chains are stitched after global placement.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "scan: $left flip-flops have no scan twin"
}
puts "scan: $swapped flip-flops swapped to SDFH"
