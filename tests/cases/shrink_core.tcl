read_db $::env(QUAD_ODB)
set block [ord::get_db_block]

# A core 10% lower holds the same netlist at about 58%.
set core [$block getCoreArea]
set height [expr {[$core dy] * 9 / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
puts "core top moved from [$core yMax] to [[$block getCoreArea] yMax] dbu"

file mkdir [file dirname $::env(BROKEN_ODB)]
write_db $::env(BROKEN_ODB)
