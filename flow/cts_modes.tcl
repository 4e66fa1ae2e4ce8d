# Shift and capture modes as scenes beside the functional one

# Repairs then see both test modes at both corners, so that a hold buffer for
# one mode never costs setup in another. The functional SDC is read into a
# mode of its own first, because the first mode named replaces the default
# one with its constraints. Each mode gets its scenes before its SDC, so that
# whatever the SDC measures on the tree sees that mode's corners.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

foreach mode {shift capture} sdc [list $::env(FLOW_SHIFT_SDC) $::env(FLOW_CAPTURE_SDC)] {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode func
