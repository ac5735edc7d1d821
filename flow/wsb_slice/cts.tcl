set signal_layers M2-M5
set clock_layers M4-M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# tree
# LVT buffers keep the insertion delay short. The skew bound leaves room in
# the 30 ps window that the port registers must keep around the mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set max_skew 25
set macro_clock_pin clk

# repair
# The top loses 4 to 6 ps of hold inside the slice when both are timed flat,
# so the slice keeps 10 ps in hand.
set setup_margin 5
set hold_margin 10

# The lockup latches launch scan_out on the falling edge. It is read in
# shift mode only, where the period is 10 ns.
set shift_only_outputs scan_out*
set scan_enable_port scan_en
set reset_register {rst$_*}

# SRAM clock buffers
# An SRAM clock pin loads a leaf as much as 40 register clock pins, and the
# leaves that took one reached 74 ps of clock slew at the typical corner,
# against 60. Once the pins have joined their leaves, each gets a buffer of
# its own beside the leaf's driver and fed from the driver's input, so that it
# stays at the leaf's level of the tree and the leaf keeps its registers only.
set macro_clock_buffer BUFx12f_ASAP7_75t_L

proc split_macro_clocks {} {
  global macro_clock_pin macro_clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    set leaf [$pin getNet]
    set driver [[$leaf getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setOrient [$driver getOrient]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] on clknet_sram_$index, beside [$driver getName]"
    incr index
  }
  global_connect
}

# No SRAM clock pin may share its net with a register.
proc check_macro_clocks {} {
  global macro_clock_pin
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm $macro_clock_pin] getNet]
    foreach iterm [$net getITerms] {
      set peer [[$iterm getInst] getMaster]
      if {[$peer isSequential] && ![$peer isBlock]} {
        error "[$inst getName] shares its clock net [$net getName] with [[$iterm getInst] getName]"
      }
    }
  }
}

# The shared tree script has no step between hooking the SRAM pins and
# repairing the clock wires, so the split runs ahead of that repair.
if {[info commands repair_clock_nets_plain] eq ""} {
  rename repair_clock_nets repair_clock_nets_plain
  proc repair_clock_nets {args} {
    split_macro_clocks
    uplevel 1 [list repair_clock_nets_plain {*}$args]
    check_macro_clocks
  }
}
