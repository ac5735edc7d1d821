set scan_enable_port scan_en
set allowed_plain_registers 0
set unscanned_clock_ports {}
