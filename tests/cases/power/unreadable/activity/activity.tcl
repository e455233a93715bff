set "::so::activity(core_clk)" {1.70068e+09 0.5}
