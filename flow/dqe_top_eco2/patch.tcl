# Revision 2 of the error record on the routed top of release 1.4, as spare
# gates on nets that the top's netlist already has. The top's synthesis
# keeps each register's state as the complement on QN, so error_seen is read
# through its inverter _19246_, and the overrun register, a spare SDFHx1,
# gives its complement on the scan net that QN drives.
#
# nets used, each with the pin that drives it in the start layout
set eco_nets {
  _17131_ _37859_/Y
  _19246_ _39974_/Y
  net9806 rebuffer9806/Y
  _33331_ _54059_/Y
  _19243_ remap20617/Y
  net5615 rebuffer5615/Y
  _19296_ _40024_/Y
  _19294_ _40022_/Y
  _03327_ {u_register_port.u_core.u_global_registers.last_addr\[26\]$_DFF_P_/QN}
  _19416_ _40144_/Y
  _19300_ _40028_/Y
}

# error_block, error_seen, the clear of the record (_33331_, low in the
# cycle of a write to index 3 or 4), the registered core reset of
# error_seen (net9806), the global read decode (_19243_, low on a read in
# the decode state), index 4 (net5615), the addressed bit 32 term
# (_19294_, _03327_) and the ID read (_19300_, low on a read of index 0)
#
# label, spare kind, inputs as pin and net or {out LABEL}; the register's
# output is its QN net. Spares are taken in this order, the read paths
# first, since they end on the register port's result registers with the
# least slack.
set eco_register {overrun SDFHx1_ASAP7_75t_R {D {out overrun_next}} QN}
set eco_gates {
  bit32          NOR2xp67_ASAP7_75t_R {A _19294_ B _03327_}
  bit33_low      INVx2_ASAP7_75t_R    {A _19416_}
  bit33          NAND2xp5_ASAP7_75t_R {A {out bit33_low} B _19300_}
  overrun_read   NOR2xp67_ASAP7_75t_R {A _19243_ B {out overrun}}
  bit9_low       AOI21xp5_ASAP7_75t_R {A1 {out overrun_read} A2 net5615 B _19296_}
  bit9           INVx2_ASAP7_75t_R    {A {out bit9_low}}
  seen_error     NAND2xp5_ASAP7_75t_R {A _17131_ B _19246_}
  clear_or_reset NAND2xp5_ASAP7_75t_R {A net9806 B _33331_}
  overrun_next   AOI21xp5_ASAP7_75t_R {A1 {out overrun} A2 {out seen_error} B {out clear_or_reset}}
}

# pins that move to the patch, with the net that each leaves
set eco_rewires {
  _40025_   C  _19296_ bit9
  _40141_   A1 _19411_ bit32
  _40141_   A2 _19411_ bit32
  hold25887 A  _19416_ bit33
}
