# ============================================================================
# fill.tcl  Filler cells in the free sites
# ============================================================================

source flow/common.tcl
open_stage 11_eco

# The top's placement padding would keep a free site beside every cell out
# of the fill, so fill sees no padding
set_placement_padding -global -left 0 -right 0

# Plain fill only, because the kit's decap cells break M1.b beside wires
filler_placement [read_list $tech_dir/fill_cells.txt]
check_placement -verbose

global_connect
save_stage 12_fill
