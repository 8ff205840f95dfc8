# =============================================================================
# flat_hold_margin_func.sdc
# Bad input: functional constraints with 20 ps hold uncertainty
# =============================================================================

source constraints/vcvt_func.sdc

# Above the flat hold slack at TT, so hold must fail there
set_clock_uncertainty -hold 20 [get_clocks {clk apb_clk}]
