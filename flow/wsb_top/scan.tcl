set scan_enable_port scan_en

# The TAP runs on tck, which a tester holds still during shift, so its flops
# stay off the chains: 16 with an asynchronous reset on trst_n, the 42-bit
# data register and the six flops of its status synchronizers.
set unscanned_clock_ports {tck}
set allowed_plain_registers 64
