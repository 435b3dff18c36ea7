# A placed partition with five floorplan faults, for the floorplan check to
# reject: the host map in R0 and half outside the core, an hphy_ pin on the
# west edge, a chain cut at its middle, and a cell's ground pin left open. Usage: BAD_IN, BAD_OUT in the environment.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

set host_map [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_host_eye_map*u_ram] 0]
set macro [$block findInst $host_map]
$macro setPlacementStatus PLACED
$macro setOrient R0
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 20000}] $y

set pin [lindex [[$block findBTerm "hphy_rdata\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set middle [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_create $pin $layer 0 $middle $height [expr {$middle + $width}]

set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}] ?*]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$victim findITerm SI] disconnect

[$victim findITerm VSS] disconnect

write_db $::env(BAD_OUT)
