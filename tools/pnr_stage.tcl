# laypnr's repair_design also sharpens edges against crosstalk on resets,
# on inputs of hardened blocks and on wires over them, and cuts long wires,
# by default. No limit of the specification or of sign-off asks for it, and
# at the top it put in 27,423 buffers (run record Repeaters and hold
# buffers of the top), so only the slew, load and fanout limits are
# repaired. The setting is kept in the database.
set_signoff_parts -noise_cures 0
