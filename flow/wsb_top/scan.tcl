set scan_enable_port scan_en

# the TAP's 16 flops keep their asynchronous reset on trst_n and have no scan twin
set allowed_plain_registers 16
