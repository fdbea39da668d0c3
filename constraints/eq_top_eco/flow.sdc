# ==============================================================================
# flow.sdc
# eq_top_eco additions to the frozen top's flow constraints
# ==============================================================================

# Read after the frozen top's constraints, which its own flow reads
# unchanged, so that release 1.1 is rebuilt exactly

# ------------------------------------------------------------------------------
# core_clk and reg_clk crossing
# ------------------------------------------------------------------------------

# The frozen file's hold exceptions take whole clocks, which also removes the
# hold check of scan_en and test_mode at the reg_clk flip-flops and clock
# gates. They are replaced by the same exceptions from the registers alone.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The two clocks are unrelated, so the paths between their registers have no
# hold relation to check
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks core_clk]

# The two clocks are unrelated, so the paths between their registers have no
# hold relation to check. Paths from ports keep theirs.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
