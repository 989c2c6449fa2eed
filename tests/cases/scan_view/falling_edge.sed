# clk pulsed low, and its chains noted to shift on the falling edge
/"clk" { P {/s/'0ns' D; '20ns' U; '30ns' D;/'0ns' U; '20ns' D; '30ns' U;/
s/shifts on the rising edge of clk /shifts on the falling edge of clk /
