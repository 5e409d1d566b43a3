# plain flops to scan flops
# Every DFFHQNxN becomes SDFHxN of the same threshold flavour, with SE on
# scan_en. Until the chains are stitched each SI is tied to its own QN, so that
# no input floats and the capture path is unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }

    set inst_name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH"
