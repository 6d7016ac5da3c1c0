# ============================================================================
# check_pass.tcl : design-rule check of the strip after a routing pass
# ============================================================================

# The router's own report covers only what it saw while routing: held nets
# are obstacles there, and some rules (corner spacing, end-of-line keep-out)
# it does not check against them. The spliced database is therefore checked
# whole over the strip by the router's checker, on every regular net, and
# the next pass routes again around what this check reports.
source flow/top/settings.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set_thread_count $route_threads
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die  [$block getDieArea]
set step [expr {int(13.1 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set fence [lindex [[[$block findGroup strip] getRegion] getBoundaries] 0]
drt::check_drc -box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] \
    -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
puts "ECO: [[$block findMarkerCategory eco_check] getMarkerCount] markers of the router's checker over the strip"
