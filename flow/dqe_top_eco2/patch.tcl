# Revision 2 of the error record on the routed top, as spare gates on nets
# that the top's netlist already has. The top's synthesis keeps each
# register's state as the complement on QN, so error_seen is read through its
# inverter, and the overrun register, a spare SDFHx1, gives its complement on
# the scan net that QN drives. The read-back multiplexer's global terms are
# active high after a read decode that is low on a global read in the decode
# state (_24317_).
#
# nets used, each with the pin that drives it in the start layout
set eco_nets {
  _21821_ _46199_/Y
  _24321_ _48699_/Y
  net10190 rebuffer10190/Y
  _41769_ _66147_/Y
  _24317_ remap24360/Y
  _24375_ _48753_/Y
  _03327_ {u_register_port.u_core.u_global_registers.last_addr\[26\]$_DFF_P_/QN}
  _21805_ remap23766/Y
  _21794_ _46172_/Y
  _24378_ _48756_/Y
  _24499_ _48877_/Y
}

# error_block, error_seen, the registered core reset of error_seen (net10190,
# high once the reset ends, the net that error_seen's next state reads,
# routed on M1 to M6), the record's hold
# (_41769_, low in the cycle of a write to index 3 or 4), the global read
# decode (_24317_), the index 3 read of the record (_24375_, low on a global
# read of index 3 with error_seen set), last_addr bit 26 on QN, index 0
# (_21805_, low on index 0), index 4 (_21794_), the old next state of result
# bit 9 and the slices' term of result bit 33 (_24499_, high when a slice
# gives bit 33). The net after it, _24500_, reaches M7, which the revision
# keeps as it is, so the ID read's term joins ahead of that net's driver.
#
# label, spare kind, inputs as pin and net or {out LABEL}; the register's
# output is its QN net. Spares are taken in this order, the read paths
# first, since they end on the register port's result registers with the
# least slack.
set eco_register {overrun SDFHx1_ASAP7_75t_R {D {out overrun_next}} QN}
set eco_gates {
  bit32          NOR2xp67_ASAP7_75t_R {A _24375_ B _03327_}
  bit33_slices   INVx2_ASAP7_75t_R    {A _24499_}
  bit33_terms    OAI21xp5_ASAP7_75t_R {A1 _24317_ A2 _21805_ B {out bit33_slices}}
  overrun_read   NOR2xp67_ASAP7_75t_R {A _24317_ B {out overrun}}
  bit9_low       AOI21xp5_ASAP7_75t_R {A1 {out overrun_read} A2 _21794_ B _24378_}
  bit9           INVx2_ASAP7_75t_R    {A {out bit9_low}}
  seen_error     NAND2xp5_ASAP7_75t_R {A _21821_ B _24321_}
  clear_or_reset NAND2xp5_ASAP7_75t_R {A net10190 B _41769_}
  overrun_next   AOI21xp5_ASAP7_75t_R {A1 {out overrun} A2 {out seen_error} B {out clear_or_reset}}
}

# pins that move to the patch, with the net that each leaves: bit 32 loses
# the ID read's term (revision 1), bit 33 gains it through the slices' term
# (revision 2), and bit 9 gains OVERRUN at index 4
set eco_rewires {
  _48876_ A1 _24496_ bit32
  _48876_ A2 _24496_ bit32
  _48878_ B  _24499_ bit33_terms
  {u_register_port.u_core.result_rdata\[9\]$_DFF_P_} D _24378_ bit9
}
