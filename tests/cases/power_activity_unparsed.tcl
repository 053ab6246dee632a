set "::so::activity(clk)" {2.04081e+09 0.499999}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(scan_en)" {0 low}
set "::so::activity(fwd0_valid)" {0 1}
