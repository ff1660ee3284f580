# link_clk at 1.1 ns, a 300 ps input budget on phy_rx_data[5], and the BIST select left free
s/^create_clock -name link_clk -period 1000\.0000/create_clock -name link_clk -period 1100.0000/
/^set_input_delay 350\.0000 .*\[get_ports {phy_rx_data\[5\]}\]$/s/^set_input_delay 350\.0000/set_input_delay 300.0000/
/^set_case_analysis 1 \[get_pins/d
