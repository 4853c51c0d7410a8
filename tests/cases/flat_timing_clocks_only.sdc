# The top's clocks without port delays or bounds, so flat timing must fail on unconstrained endpoints
create_clock -name core_clk -period 841.7 [get_ports core_clk]
set axil_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *axil_clock_gate*]
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axil_gate -filter "direction == output"]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
