# asfs_shard placement: port buffers, global placement, scan chains, repair, legalization

source flow/shard/load.tcl
source flow/shard/scan.tcl
shard_load $shard_dir/3_pdn.odb
set block [ord::get_db_block]
set reports $shard_dir/reports

# port buffers
buffer_ports -inputs -outputs

# pin channels
# The macros of the base stand on the south edge of the core, so the rows
# between two facing pin edges form a pocket whose only way out is its
# mouth at the north end. Every net of a cell in the pocket that reaches
# past it crosses that mouth on M3 or M5. At 67% utilization the placer
# filled the pockets as densely as the open rows, and 943 nets crossed the
# mouth of the pocket between the configuration SRAM and the token column,
# where the global route left its last 15 edges over capacity (GRT-0116).
# A soft blockage over each pocket's rows, with a maximum density, keeps
# part of its sites free in global placement, so fewer cells and nets are
# placed there. The detailed placer and the repair stages ignore soft
# blockages, so the buffers that the SRAM pins need can still go in, and
# the blockages are removed once global placement is done.
set channel_density 60
set channel_gap 6.0
proc pin_channels {block} {
  global channel_gap
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  # facing pairs: a to the west of b, overlapping in y, nothing between
  set gaps {}
  foreach a $macros {
    foreach b $macros {
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {[$a xMax] >= [$b xMin] || $y0 >= $y1} {
        continue
      }
      set between 0
      foreach c $macros {
        if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] &&
            [$c yMin] < $y1 && [$c yMax] > $y0} {
          set between 1
        }
      }
      if {!$between && [$b xMin] - [$a xMax] > $channel_gap * $dbu} {
        lappend gaps [list [$a xMax] $y0 [$b xMin] $y1]
      }
    }
  }
  # each pocket as the extent of the row segments inside it
  set pockets {}
  foreach gap $gaps {
    lassign $gap gx0 gy0 gx1 gy1
    set box {}
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $gx0 || [$r xMax] > $gx1 || [$r yMin] < $gy0 || [$r yMax] > $gy1} {
        continue
      }
      if {![llength $box]} {
        set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
      } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, [$r xMin])}] [expr {min($by0, [$r yMin])}] \
                   [expr {max($bx1, [$r xMax])}] [expr {max($by1, [$r yMax])}]]
      }
    }
    if {[llength $box]} {
      lappend pockets $box
    }
  }
  return $pockets
}
set channel_blockages {}
foreach pocket [pin_channels $block] {
  lassign $pocket x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
  lappend channel_blockages $blockage
  puts [format "place: pin channel %.3f %.3f %.3f %.3f um, density at most %s%%" \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $channel_density]
}
if {![llength $channel_blockages]} {
  error "place: no pin channel found between the macros"
}

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# scan chains
scan_stitch_chains $block

# electrical repair
estimate_parasitics -placement
repair_design
report_design_area

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

shard_save 4_place
