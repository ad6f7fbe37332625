# Multicycle paths in mclk

# Shootdown space
# The replay queue and the fault buffer compare block_space only in their
# shootdown scans, which run only while the sequencer is in its sweep step, and
# a new space is loaded only when the sequencer leaves idle. So a new value is
# never taken at the first edge after it is loaded (make prove-block-space
# proves both this and that no other logic of theirs reads it). The SRAM
# wrappers' own registers are left out.
set block_space [get_pins -regexp {u_shootdown_seq\.block_space\[[0-9]+\][^/]*/CLK}]
set scan_registers [get_pins -regexp {(u_replay_queue|u_fault_buffer)\.[^/.]*/D}]
set_multicycle_path 2 -setup -from $block_space -to $scan_registers
# The hold check stays at the launch edge.
set_multicycle_path 1 -hold -from $block_space -to $scan_registers
