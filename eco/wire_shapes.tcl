# Every wire shape of a layout, a line each: layer (a via by the layer below it), net and box
read_db $::env(SHAPES_DB)
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set file [open $::env(SHAPES_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer "via-[[$via getBottomLayer] getName]"
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    puts $file "$layer [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
}
close $file
