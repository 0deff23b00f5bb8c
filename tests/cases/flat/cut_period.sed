# The core clock 100 ps short of its period, so that setup fails at SS
s/^create_clock -name clk -period \$core_period /create_clock -name clk -period [expr {$core_period - 100}] /
