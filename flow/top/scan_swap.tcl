# scan flop swap
# As in the bank, each DFFHQN is rebuilt as the SDFH of the same size and Vt
# under its own name. SE stays open until the stitch after global
# placement. Joined here, the 14,000 loads of scan_en led the timing-driven
# placer to buffer that net and spread the channel's logic over the west
# column, and repair then found 4,265 slew violations in place of 50.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

utl::info FLW 932 "Swapped $swapped flops for scan flops."
