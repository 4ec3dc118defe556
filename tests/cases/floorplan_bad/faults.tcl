set block [ord::get_db_block]

# WEST COLUMN TURNED AWAY FROM THE CENTRE
set column [lindex [instances_of $coefficient_macro] 0]
$column setPlacementStatus PLACED
$column setOrient R0
$column setPlacementStatus FIRM

# SAMPLE PIN ON THE EDGE AWAY FROM THE SPINE
set pin [lindex [[$block findBTerm "smp_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[[$block getDieArea] yMax] - $height}] [expr {$x + $width}] [[$block getDieArea] yMax]

# FLOP DROPPED FROM CHAIN 1
set dropped [lindex [scan_chain_cells "scan_in\[1\]"] 10]
[$dropped findITerm SI] disconnect

# CELL INSIDE THE HISTORY SRAM'S KEEP-OUT
set sram [lindex [instances_of fakeram_256x64] 0]
$dropped setLocation [[$sram getBBox] xMin] [expr {[[$sram getBBox] yMin] - 540}]

# SIGNALS ALLOWED ONTO M7
set signal_layers M2-M7
set top_routing_layer M7
