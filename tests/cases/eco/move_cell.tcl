# Copy of a trial's final database with one cell moved by one placement site, for a frozen check that must fail
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(ECO_DIR)/final.odb
set block [ord::get_db_block]

set inst [$block findInst $::env(MOVED_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "[$inst getName] moved from ($x, $y) to ([expr {$x + $site_width}], $y) in database units"

file mkdir $::env(MOVED_DIR)
write_db $::env(MOVED_DIR)/final.odb
