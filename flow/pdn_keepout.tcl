# Grid at the keep-out

# Cut the met4 stripes back to the keep-out edges and drop their via4 there.
# The keep-out blocks only met1 to met3, so signals may still cross it on met4.
set block [ord::get_db_block]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met3"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 940 "pdn: no keep-out obstruction found"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set stripes_cut 0
set vias_removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] >= $keepout_x1 || [$wire xMax] <= $keepout_x0 || [$wire yMin] >= $keepout_y1 || [$wire yMax] <= $keepout_y0} {
        continue
      }
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "met4"} {
          odb::dbSBox_destroy $wire
          incr vias_removed
        }
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ne "met4"} {
        continue
      }
      set type [$wire getWireShapeType]
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      odb::dbSBox_destroy $wire
      if {$y0 < $keepout_y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $keepout_y0 $type
      }
      if {$y1 > $keepout_y1} {
        odb::dbSBox_create $swire $layer $x0 $keepout_y1 $x1 $y1 $type
      }
      incr stripes_cut
    }
  }
}
puts "pdn: $stripes_cut met4 stripes stopped at the keep-out, $vias_removed via4 removed"
