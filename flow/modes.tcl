# Functional and shift modes

# Read both modes on the built tree
# The port budgets count from the registers' mean clock arrival at each corner. Shift mode times both clocks together,
# so the crossings between them get their hold repair there.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

# Leave the functional mode current, which the flow writes out
set_mode func
