set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_bank_a.g_macro\[0\].u_ram.clk)" {2e+09 0.5}
set "::so::activity(u_bank_a.g_macro\[0\].u_ram.ce_in)" {1e+08 0.25}
