# ============================================================================
# fill.tcl  Filler cells in the free sites
# ============================================================================

source flow/common.tcl
open_stage 11_eco

# Plain fill only, because the kit's decap cells break M1.b beside wires
filler_placement [read_list $tech_dir/fill_cells.txt]
check_placement -verbose

global_connect
save_stage 12_fill
