# Scan flops in place of plain ones, enables on scan_en

source flow/common.tcl
stage_input 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twins have two more pins, so odb cannot swap the master in place: each flop is
# rebuilt under its own name with its old connections. The first stages of the synchronisers
# stay plain, so that no chain passes through a metastable node.
set flops {}
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *sync_meta* [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend flops $inst
    }
}

foreach inst $flops {
    regexp {^sg13g2_dfrbp(q?)_([12])$} [[$inst getMaster] getName] -> q drive
    set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
}

puts "scan swap: [llength $flops] scan flops, [llength $kept] plain synchroniser stages"
foreach name $kept {
    puts "  plain $name"
}
if {![llength $flops]} {
    error "scan swap: no flop found"
}

stage_output 2_scan
