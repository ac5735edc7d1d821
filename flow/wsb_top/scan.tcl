set scan_enable_port scan_en

# The TAP's 16 flops keep their asynchronous reset on trst_n, and the cfg_clk
# divider's clock gate counts as sequential. None of them has a scan twin.
set allowed_plain_registers 17
