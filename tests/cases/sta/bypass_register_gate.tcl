# the first register file's read clock taken off its gate: the pin's buffer
# moves to the leaf net that clocks the gate
set macro [lindex [find_instances fakeregfile_64x64 *] 0]
set load [$macro findITerm rclk]
set driver [driver_instance [$load getNet]]
while {$driver ne "" && [is_clock_buffer $driver]} {
  set load [$driver findITerm A]
  set driver [driver_instance [$load getNet]]
}
if {$driver eq "" || ![is_clock_gate $driver]} {
  error "no clock gate behind [$macro getName]/rclk"
}
set leaf [[$driver findITerm CLK] getNet]

$load disconnect
$load connect $leaf
puts "clock: [$load getName /] moved from the output of [$driver getName] to [$leaf getName]"
