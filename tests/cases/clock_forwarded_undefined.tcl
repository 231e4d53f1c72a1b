# the forwarded clock under the name of the port it replaced
set forwarded {axi_phase axi_clk}
