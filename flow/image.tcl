# Layout picture of the placed design

source flow/settings.tcl
read_db $build_dir/place/$design.odb
set block [ord::get_db_block]

# List every instance by kind, with the core and the beam fences
set file [open $build_dir/place/$design.shapes w]
set core [$block getCoreArea]
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind beam
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file

# Render the shapes with KLayout
exec klayout -zz -rd shapes_file=$build_dir/place/$design.shapes -rd png_file=$build_dir/place/$design.png \
  -r flow/image.py >@ stdout
