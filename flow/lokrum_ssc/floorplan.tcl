# ============================================================================
# floorplan.tcl : lokrum_ssc outline, partitions, macros, pins, scan
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design lokrum_ssc
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Each revision bit's two tie cells and buffer keep their cells and nets
# through every repair, so that a metal change can move the buffer's input
# from one tie to the other.
set revision_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $revision_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr revision_count
}
if {$revision_count != 3 * $revision_bits} {
    error "floorplan: $revision_count revision cells, [expr {3 * $revision_bits}] expected"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $level_dir/../common/tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Channels 0 to 3 from west to east
set partitions [instances_of $partition_master]
if {[llength $partitions] != [llength $partition_x]} {
    error "floorplan: [llength $partitions] partitions for [llength $partition_x] places"
}

set partition_y [expr {$core_lly + $south_strip}]
set master [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$master getWidth] / double($units)}]
set partition_height [expr {[$master getHeight] / double($units)}]

set band [expr {$core_ury - $partition_y - $partition_height}]
if {$band < $corridor_min} {
    error "floorplan: band of [format %.2f $band] um above the partitions, under $corridor_min um"
}
puts "floorplan: partition $partition_width x $partition_height um, band [format %.2f $band] um"

set east_end [expr {[lindex $partition_x end] + $partition_width}]
if {$east_end > $core_urx} {
    error "floorplan: partitions end at $east_end um, past the core at $core_urx um"
}

set aspect [expr {$die_width / $die_height}]
if {$aspect < [lindex $aspect_band 0] || $aspect > [lindex $aspect_band 1]} {
    error "floorplan: die [format %.2f $aspect] times as long as tall, outside $aspect_band"
}
puts "floorplan: die $die_width x $die_height um, [format %.3f $aspect] to 1"

foreach name $partitions x $partition_x orient $partition_orient {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# The spans of the partition's own pins along its edges, from its abstract:
# all of them, and those on the south edge alone
set pin_xs {}
set south_xs {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set xs [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
            lappend pin_xs {*}$xs
            if {[$box yMin] == 0} {
                lappend south_xs {*}$xs
            }
        }
    }
}
set pin_span [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]
set south_span [list [tcl::mathfunc::min {*}$south_xs] [tcl::mathfunc::max {*}$south_xs]]
puts "floorplan: partition pins from [format %.2f [lindex $pin_span 0]] to [format %.2f [lindex $pin_span 1]] um,\
    south pins from [format %.2f [lindex $south_span 0]] to [format %.2f [lindex $south_span 1]] um"

# ----------------------------------------------------------------------------
# Corner-turn macros
# ----------------------------------------------------------------------------

# The macros stand upright in pairs along the south edge. In each pair the
# west macro has its pins east and the east one its pins west, across
# macro_pair_gap, which opens north into the logic above them.
set macros [instances_of $macro_master]
if {[llength $macros] != 2 * [llength $macro_pairs]} {
    error "floorplan: [llength $macros] macros for [llength $macro_pairs] pairs"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getHeight] / double($units)}]
set macro_height [expr {[$master getWidth] / double($units)}]
set pair_width   [expr {2 * $macro_width + $macro_pair_gap}]
lassign $macro_orient west_orient east_orient
foreach {west east} $macros pair $macro_pairs {
    lassign $pair x y
    place_macro -macro_name $west -location [list $x $y] -orientation $west_orient -exact
    place_macro -macro_name $east -orientation $east_orient -exact \
        -location [list [expr {$x + $macro_width + $macro_pair_gap}] $y]
    [$block findInst $west] setPlacementStatus FIRM
    [$block findInst $east] setPlacementStatus FIRM
}

# Each gap carries both macros' data, address and control up to its mouth,
# beside the interface registers along the pin edges. Filled with logic from
# edge to edge, its Metal2 and Metal4 ran out at the height of the address
# pins, so a strip down its middle is kept for wires.
foreach pair $macro_pairs {
    lassign $pair x y
    set strip_llx [expr {$x + $macro_width + ($macro_pair_gap - $pair_gap_route) / 2.0}]
    create_blockage -region [list $strip_llx $y [expr {$strip_llx + $pair_gap_route}] [expr {$y + $macro_height}]]
}

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Under a partition the south strip keeps cells only below its sample pins,
# for the port buffers. No vertical signal layer crosses a partition, so
# logic placed elsewhere under it waits on long detours, and any other logic
# placed in the opening crowded the strip's Metal3.
foreach x $partition_x {
    set begin [expr {$x + [lindex $south_span 0] - $pin_edge_space}]
    set end   [expr {$x + [lindex $south_span 1] + $pin_edge_space}]
    create_blockage -region [list $x $core_lly $begin $partition_y]
    create_blockage -region [list $end $core_lly [expr {$x + $partition_width}] $partition_y]
}

# Plain channels between partitions and macros carry wires and keep no
# cells, up to the higher of the two blocks that they separate. Beside P1
# and P2 the channel then reaches the corridor, where its buses turn down
# into the centre. Kept only up to the macros, that corner overflowed.
set blocks {}
foreach x $partition_x {
    lappend blocks [list $x [expr {$x + $partition_width}] [expr {$partition_y + $partition_height}]]
}
foreach pair $macro_pairs {
    set x [lindex $pair 0]
    lappend blocks [list $x [expr {$x + $pair_width}] [expr {[lindex $pair 1] + $macro_height}]]
}
set blocks [lsort -unique -real -index 0 $blocks]
foreach left [lrange $blocks 0 end-1] right [lrange $blocks 1 end] {
    lassign $left  left_llx  left_urx  left_top
    lassign $right right_llx right_urx right_top
    set width [expr {$right_llx - $left_urx}]
    if {$width > 0 && $width <= $channel_width_max} {
        create_blockage -region [list $left_urx $core_lly $right_llx [expr {max($left_top, $right_top)}]]
        puts "floorplan: plain channel [format %.2f $width] um at x = [format %.2f $left_urx]"
    } elseif {$width > 0 && $width < $logic_width_min} {
        error "floorplan: channel of [format %.2f $width] um at x = $left_urx, neither plain nor room for logic"
    }
}

# Above the partitions the band is a routing corridor, open for cells only
# in its lower half over each partition's pins, where the dump receiver
# takes the partition's outputs, and in a lane of two rows along its bottom.
# The upper half carries the outer channels' buses past it; with the
# receivers spread over the whole height, they met there and overflowed.
# The lane gives the clock tree and the repairs sites along the corridor.
# Without it the tree's buffers for the receivers and the partitions' clock
# pins were legalized up to 2.5 mm from their loads. The partitions stand in
# two pairs, and the corridor over each pair is closed from its outer edge to
# its inner one but for those openings.
set band_bottom [expr {$partition_y + $partition_height}]
# The partitions' halo takes the rows right above them, so the lane starts
# above it.
set lane_top    [expr {$band_bottom + [lindex $macro_halo 1] + $lane_height}]
set opening_begin [expr {([lindex $pin_span 0] + [lindex $pin_span 1] - $receiver_width) / 2.0}]
set opening_end   [expr {$opening_begin + $receiver_width}]
set opening_top   [expr {$band_bottom + $receiver_height}]
foreach {first second} {0 1 2 3} {
    set west [lindex $partition_x $first]
    set east [lindex $partition_x $second]
    create_blockage -region [list $west $opening_top [expr {$east + $partition_width}] $core_ury]
    foreach {left right} [list $west [expr {$west + $opening_begin}] \
                               [expr {$west + $opening_end}] [expr {$east + $opening_begin}] \
                               [expr {$east + $opening_end}] [expr {$east + $partition_width}]] {
        create_blockage -region [list $left $lane_top $right $opening_top]
    }
}

# Where each corridor opens into the top region, the outer channels' buses
# turn down into the logic and the clock tree's nets from the lane turn with
# them. Logic packed into those two corners left a gcell edge over once
# every clock net kept the tree's spacing rule, so the corners take cells at
# a lower density.
set mouth_west [expr {[lindex $partition_x 1] + $partition_width}]
set mouth_east [lindex $partition_x 2]
foreach {left right} [list $mouth_west [expr {$mouth_west + $mouth_width}] \
                           [expr {$mouth_east - $mouth_width}] $mouth_east] {
    create_blockage -region [list $left [expr {$band_bottom - $mouth_depth}] $right [expr {$band_bottom + $mouth_depth}]] \
        -max_density $mouth_density
}

# The pairs' data buses leave their gaps northward and turn down into the
# logic on either side past the pairs' top corners. With the logic there
# packed, a vertical gcell edge beside a corner stayed over.
lassign $pair_corner_size corner_width corner_height
foreach pair $macro_pairs {
    lassign $pair x y
    set top [expr {$y + $macro_height}]
    foreach {left right} [list [expr {$x - $corner_width}] $x \
                               [expr {$x + $pair_width}] [expr {$x + $pair_width + $corner_width}]] {
        create_blockage -region [list $left [expr {$top - $corner_height}] $right $top] \
            -max_density $pair_corner_density
    }
}

# No cell stands in a hard blockage, so its rows go too. Each row carries a
# Metal1 rail, and every TopMetal1 strap that crosses a rail drops a via
# stack to it, which closes tracks on every layer beneath. In the corridor,
# the channels and the gaps' routing strips those stacks served no cell and
# took the tracks that the buses there need.
set rows_cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] ||
            [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set origin [$row_box xMin]
        set cut_begin [expr {$origin + ([$box xMin] - $origin) / $site_width * $site_width}]
        set cut_end   [expr {$origin + (([$box xMax] - $origin + $site_width - 1) / $site_width) * $site_width}]
        set pieces [list [list $origin $cut_begin] [list $cut_end [$row_box xMax]]]
        odb::dbRow_destroy $row
        foreach piece $pieces {
            lassign $piece begin end
            set sites [expr {($end - $begin) / $site_width}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$begin $site $begin $y $orient HORIZONTAL $sites $site_width
            }
        }
        incr rows_cut
    }
}
puts "floorplan: $rows_cut row pieces cut under hard blockages"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pins keep release 1.4's places, so that a netlist change does not move
# them. Pin placement chose those places under these rules: each channel's
# sample ports on the south edge under its partition's sample pins, the
# reset ports over the middle of the logic between pairs 1 and 2, right above
# their synchronizers, and everything else on the north edge over the top
# region, from the first macro pair to the last.
source $level_dir/pins.tcl
set placed 0
foreach {name layer x y width height} $pin_positions {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed pin places for [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_step swap
source $level_dir/scan.tcl

# ----------------------------------------------------------------------------
# Channel logic
# ----------------------------------------------------------------------------

# Each channel's dump receiver in its region of the corridor (see the
# keep-outs). The groups are made after the scan swap, which replaces the
# flops.
set logic_file $::env(LAYOUT_DIR)/1_floorplan.bands.txt
exec python3 $level_dir/channel_logic.py --netlist $::env(NETLIST) --top lokrum_ssc \
    --liberty $::env(CELL_LIB) --units {*}$band_units --out $logic_file >@ stdout
set file [open $logic_file]
foreach line [split [string trim [read $file]] "\n"] {
    set channel [lindex $line 0]
    set x [lindex $partition_x $channel]
    set region [odb::dbRegion_create $block band$channel]
    $region setRegionType EXCLUSIVE
    set middle [expr {$x + ([lindex $pin_span 0] + [lindex $pin_span 1]) / 2.0}]
    odb::dbBox_create $region [expr {int(($middle - $receiver_width / 2.0) * $units)}] \
        [expr {int($lane_top * $units)}] \
        [expr {int(($middle + $receiver_width / 2.0) * $units)}] \
        [expr {int($opening_top * $units)}]
    set group [odb::dbGroup_create $region band$channel]
    foreach name [lrange $line 2 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan: no cell $name for the band of channel $channel"
        }
        $group addInst $inst
    }
}
close $file

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The synchronizers and the top's own release flop stand in a region under
# the reset ports. Placed freely, they followed the release flops of P2 and
# P3 to the east end of the strip, and each reset reached the far release
# flops through 2.5 mm of repair buffers.
set reset_middle [expr {([lindex $macro_pairs 1 0] + $pair_width + [lindex $macro_pairs 2 0]) / 2.0}]
set region [odb::dbRegion_create $block reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(($reset_middle - $reset_width / 2.0) * $units)}] \
    [expr {int(($core_ury - $reset_height) * $units)}] \
    [expr {int(($reset_middle + $reset_width / 2.0) * $units)}] \
    [expr {int($core_ury * $units)}]
set group [odb::dbGroup_create $region reset]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $reset_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {$members != [llength $reset_cells]} {
    error "floorplan: $members cells for the reset region"
}

save_stage 1_floorplan
