# limits below what the tree reaches, so that every corner fails
set insertion_limit {core_clk 120 axi_clk 120}
set skew_limit 1
set macro_pin_skew_limit 0
