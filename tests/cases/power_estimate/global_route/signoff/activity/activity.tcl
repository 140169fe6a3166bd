set "::so::activity(core_clk)" {2.66664e+08 0.499993}
set "::so::activity(_23500_.Y)" {94391.6 0.000471958}
