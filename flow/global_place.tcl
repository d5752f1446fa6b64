# Channel density caps
# The detailed placer takes every placement blockage as a hard one, so the
# caps become soft once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Scan chains
source $::env(TRS_SCAN_STITCH_TCL)

# Supply pins of the port, timing and scan buffers
global_connect
