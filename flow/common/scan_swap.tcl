# Every plain flop becomes its scan twin, with its enable on scan_en and its scan input left open until the
# chains are stitched after global placement. Flops with an asynchronous set or reset have no twin and stay
# off the chains, which keeps the reset synchronizers and the port handshake registers out.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 501 "scan_en drives nothing, so the scan flops would have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        utl::error FLW 502 "no scan twin SDF${edge}x${drive}_$suffix for [$inst getName]"
    }

    # the twin has two more pins, so the instance is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 503 "$swapped flops swapped for scan flops"
