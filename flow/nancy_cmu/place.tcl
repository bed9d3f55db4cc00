# nancy_cmu after global placement

source $::env(FLOW_LIB)/flow.tcl

# Find the registers behind a port and the gates between them
# Buffers, inverters and the reset gates of the handshake outputs are passed
# through, but not the reset net into those gates, which fans out widely. The
# search goes on past the first register, so a decoded port (fill_tid into
# the six beat valid registers) brings every register of its decoder. A port
# that reaches no register within twelve cells is left alone.
proc port_register_cells {bterm} {
    set found {}
    set registers 0
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set input [$iterm isInputSignal]
                if {[$bterm getIoType] eq "INPUT" ? !$input : $input} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock]} continue
                if {$depth > 0 && [regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
                if {[lsearch -exact $found $inst] >= 0} continue
                lappend found $inst
                if {[string match SDFH* $master]} {
                    incr registers
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] <= 8} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {$registers == 0} {
        return {}
    }
    return $found
}

# Pull each stream port's register to its pin
# The west budget leaves about 360 ps and the east one about 580 ps between
# the pin and the first register, so the stations' port registers must stand
# next to their pins. The global placer leaves some of them hundreds of um
# away (a credit output missed by 227 ps), so they are moved 3 um inside the
# pin here, and detailed placement legalizes them there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set relocated {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(fill_|out_)} [$bterm getName]]} continue
    set cells [port_register_cells $bterm]
    if {[llength $cells] == 0} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$core xMin]} {
        set x [expr {[$core xMin] + [dbu 3.0]}]
    } else {
        set x [expr {[$core xMax] - [dbu 3.0]}]
    }
    foreach inst $cells {
        $inst setLocation $x $y
        lappend relocated $inst
        incr moved
    }
}
puts "place: $moved port register cells pulled to their pins"

# Keep the merge, filter and builder cells in the top-logic strip
# The corridor blockages are soft, and the global placer still drew part of
# the builder's output register 330 um east into the channels and corridors
# beside u_run4 and u_run5, toward the output station. Those registers then
# stretched the strip's clock tree to 800 ps. Cells outside the strip are
# brought to its nearest edge, and detailed placement legalizes them there.
set strip_x0 [expr {[[[$block findInst u_run2] getBBox] xMax] + [dbu 2.0]}]
set strip_x1 [expr {[[[$block findInst u_run3] getBBox] xMin] - [dbu 2.0]}]
set clamped 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_block_builder|u_root_|u_version_filter|u_status_counters)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $strip_x0 && $x <= $strip_x1} continue
    $inst setLocation [expr {min(max($x, $strip_x0), $strip_x1)}] $y
    lappend relocated $inst
    incr clamped
}
puts "place: $clamped top logic cells brought back into the strip"

# Lay out cells in a box in rows, in the order given
proc lay_out_in_box {cells x0 y0 x1 y1 rows} {
    set columns [expr {([llength $cells] + $rows - 1) / $rows}]
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $rows}]
    set index 0
    foreach inst $cells {
        $inst setLocation [expr {$x0 + ($index / $rows) * $pitch_x}] [expr {$y0 + ($index % $rows) * $pitch_y}]
        incr index
    }
}

# Find the cells whose names match a pattern, in name order
proc cells_named {pattern} {
    set block [ord::get_db_block]
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $names] == 0} {
        error "place: no cells match $pattern"
    }
    return [lmap name $names {$block findInst $name}]
}

# Put the builder's output register in the strip's south-east corner
# The output bus then leaves the strip in the south corridor. From the
# middle of the strip, the resizer's repeaters toward the output station stood
# on the straight line across u_run3, where no horizontal layer runs, and
# global routing overflowed there.
set row_y0 [[[$block findInst u_run0] getBBox] yMin]
set output_register [cells_named u_block_builder/packer/out_*]
lay_out_in_box $output_register [expr {$strip_x1 - [dbu 42.0]}] [expr {[$core yMin] + [dbu 1.0]}] \
    [expr {$strip_x1 - [dbu 22.0]}] [expr {$row_y0 + [dbu 6.0]}] 8
lappend relocated {*}$output_register
puts "place: [llength $output_register] builder output register cells in the strip's south-east corner"

# Put the output station beside it, where the south corridor leaves the strip
# With the station under u_run4, the builder's output logic in the strip
# reached it on repeaters over u_run3. From the strip's corner the bus runs
# along the corridor at the height of its ends. Its cells are laid out in
# name order, so each bit keeps its neighbours, and detailed placement
# legalizes them.
set station [cells_named u_output_station*]
lay_out_in_box $station [expr {$strip_x1 - [dbu 20.0]}] [expr {[$core yMin] + [dbu 1.0]}] \
    $strip_x1 [expr {$row_y0 + [dbu 6.0]}] 8
lappend relocated {*}$station
puts "place: [llength $station] output station cells in the strip's south-east corner"

# Put the east station's buffer in the lower east strip
# Its port registers stand at their pins low on the east edge, and the
# buffer beside them. In the south corridor under u_run5 its wiring
# overflowed the corridor. The cells keep their order from the global placer,
# scaled into the strip.
set moved_names [dict create]
foreach inst $relocated {
    dict set moved_names [$inst getName] 1
}
set buffer {}
foreach inst [cells_named u_east_station/*] {
    if {![dict exists $moved_names [$inst getName]]} {
        lappend buffer $inst
    }
}
set box_x0 [expr {[[[$block findInst u_run5] getBBox] xMax] + [dbu 1.0]}]
set box_x1 [expr {[$core xMax] - [dbu 4.0]}]
set box_y0 [expr {[$core yMin] + [dbu 1.0]}]
set box_y1 [expr {[$core yMin] + [dbu 120.0]}]
set xs [lmap inst $buffer {lindex [$inst getLocation] 0}]
set ys [lmap inst $buffer {lindex [$inst getLocation] 1}]
set min_x [tcl::mathfunc::min {*}$xs]
set min_y [tcl::mathfunc::min {*}$ys]
set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $min_x)}]
set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $min_y)}]
foreach inst $buffer x $xs y $ys {
    $inst setLocation [expr {$box_x0 + ($x - $min_x) * ($box_x1 - $box_x0) / $span_x}] \
        [expr {$box_y0 + ($y - $min_y) * ($box_y1 - $box_y0) / $span_y}]
}
lappend relocated {*}$buffer
puts "place: [llength $buffer] east station buffer cells in the lower east strip"

# Put the reset pipelines of the south corridor by their consumers
# The global placer left them in the north corridor over u_run4, so their
# nets crossed the partition.
foreach {pipeline consumers} [list u_south_reset $station u_east_reset $buffer] {
    set sum_x 0
    set sum_y 0
    foreach inst $consumers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    foreach inst [cells_named ${pipeline}*] {
        $inst setLocation [expr {$sum_x / [llength $consumers]}] [expr {$sum_y / [llength $consumers]}]
        lappend relocated $inst
    }
}
puts "place: reset pipelines of the output and east stations moved to them"

# Put the output credit counter in the block builder
# Its ready output enters the builder's pop logic in the same cycle, while its
# credit return comes registered from the east station. The global placer
# drew it 500 um east to that register (-99.6 ps at placement).
set builder_x 0
set builder_y 0
set builder 0
foreach inst [$block getInsts] {
    if {![string match u_block_builder/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr builder_x $x
    incr builder_y $y
    incr builder
}
set counter [lmap inst [$block getInsts] {
    expr {[string match u_output_credit* [$inst getName]] ? $inst : [continue]}
}]
if {$builder == 0 || [llength $counter] == 0} {
    error "place: found $builder block builder cells and [llength $counter] output credit cells"
}

# Take the counter's own gates along
# Synthesis flattens the counter, so its gates carry no module name. They are
# the unnamed cells that only feed the counter, and those fed only by it.
proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend nets $net
        }
    }
    return $nets
}
proc only_counter {nets kind counter} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {$kind eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[lsearch -exact $counter [$iterm getInst]] < 0} {
                return 0
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}
for {set depth 0} {$depth < 4} {incr depth} {
    set added {}
    foreach inst $counter {
        foreach direction {in out} {
            foreach net [signal_nets $inst $direction] {
                foreach iterm [$net getITerms] {
                    set cell [$iterm getInst]
                    if {![regexp {^_[0-9]+_$} [$cell getName]] || [lsearch -exact $counter $cell] >= 0} continue
                    set onward [expr {$direction eq "in" ? "out" : "in"}]
                    if {[only_counter [signal_nets $cell $onward] $direction $counter]} {
                        lappend added $cell
                    }
                }
            }
        }
    }
    if {[llength $added] == 0} break
    lappend counter {*}[lsort -unique $added]
}
foreach inst $counter {
    $inst setLocation [expr {$builder_x / $builder}] [expr {$builder_y / $builder}]
    lappend relocated $inst
}
puts "place: [llength $counter] output credit cells moved into the block builder"

# Put the builder's reset pipeline in the block builder
# The global placer drew it into the south corridor under u_run3 (r19), so
# its registers took that clock region's tap, and the reset paths into the
# packer launched 134 ps late against their capture in the top-logic strip.
set pipeline [cells_named u_builder_reset*]
foreach inst $pipeline {
    $inst setLocation [expr {$builder_x / $builder}] [expr {$builder_y / $builder}]
    lappend relocated $inst
}
puts "place: [llength $pipeline] builder reset pipeline cells moved into the block builder"

# Put the mid station's credit registers beside its beat register
# The credits of u_run3 to u_run5 stop there on their way to the west
# station. The global placer drew the register of u_run5 into the west strip,
# 1,030 um from the partition's pin (-66.4 ps after global routing).
set station_x 0
set station_y 0
set station_cells 0
set credit {}
foreach inst [$block getInsts] {
    if {![regexp {^u_fill_mid_station[./]} [$inst getName]]} continue
    if {[string match *credit_out* [$inst getName]]} {
        lappend credit $inst
        continue
    }
    lassign [$inst getLocation] x y
    incr station_x $x
    incr station_y $y
    incr station_cells
}
if {$station_cells == 0 || [llength $credit] != 3} {
    error "place: found $station_cells mid station cells and [llength $credit] credit registers"
}
set gates {}
set frontier $credit
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set added {}
    foreach inst $frontier {
        foreach net [signal_nets $inst in] {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isOutputSignal] || ![regexp {^_[0-9]+_$|(^|/)place[0-9]+$} [$cell getName]]} continue
                if {[only_counter [signal_nets $cell out] in [concat $credit $gates $added]]} {
                    lappend added $cell
                }
            }
        }
    }
    lappend gates {*}$added
    set frontier $added
}
foreach inst [concat $credit $gates] {
    $inst setLocation [expr {$station_x / $station_cells}] [expr {$station_y / $station_cells}]
    lappend relocated $inst
}
puts "place: [llength $credit] mid station credit registers and [llength $gates] of their gates moved to the station"

# Remove the placer's buffers from the nets of the moved cells
# The timing-driven global placer buffered those nets for the cells' old
# places, up to 500 um away. The resizer buffers them again from the new ones.
set nets {}
foreach inst $relocated {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
}
set buffers [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![regexp {(^|/)place[0-9]+$} $name] || [dict exists $buffers $name]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        dict set buffers $name 1
        foreach pin {A Y} {
            lappend nets [[$inst findITerm $pin] getNet]
        }
    }
}
if {[dict size $buffers] > 0} {
    remove_buffers {*}[get_cells [dict keys $buffers]]
}
puts "place: [dict size $buffers] placer buffers removed from the nets of moved cells"

# Stitch the scan chains
source [file join [file dirname [info script]] scan.tcl]

# Tie the chain ends' constant inputs beside their pins
# The constant outer inputs of u_run5 ran as long tie nets along its east
# edge in r10, where they shorted to the supply straps and held the router's
# last markers. Each group of at most eight constant partition pins gets a
# tie cell of its own, which detailed placement moves just outside the edge.
proc constant_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            return [$master getName]
        }
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Remove buffers left driving nothing, and then any buffer that fed them
proc remove_idle_buffers {} {
    set removed 1
    while {$removed > 0} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

set block [ord::get_db_block]
set tied 0
foreach inst [block_instances] {
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set master [constant_source [$iterm getNet]]
        if {$master eq ""} continue
        dict lappend groups $master [list $iterm {*}[iterm_centre $iterm]]
    }
    dict for {master_name items} $groups {
        set master [[ord::get_db] findMaster $master_name]
        set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
        set index 0
        foreach group [split_by_location $items 8] {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set name "[$inst getName]_tie_${master_name}_$index"
            set tie [odb::dbInst_create $block $master $name]
            $tie setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
                [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_out]
            [$tie findITerm $output] connect $net
            foreach item $group {
                reconnect [lindex $item 0] $net
            }
            incr index
            incr tied [llength $group]
        }
    }
}
remove_idle_buffers
remove_idle_ties
puts "place: $tied constant partition pins tied in groups of up to 8"
