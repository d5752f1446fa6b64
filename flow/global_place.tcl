# Channel density caps
# The detailed placer takes every placement blockage as a hard one, so the
# caps become soft once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Scan enable tree, free for repair from here on
unset_dont_touch [get_cells scan_enable_*_buffer_*]

# Supply pins of the port and timing buffers
global_connect
