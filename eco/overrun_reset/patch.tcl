# Queued OVERRUN clear across a pixel reset

# One register's next state changes, and no register is added: the queued
# clear of STATUS.OVERRUN is dropped while the synchronized PIX_READY and
# OVERRUN both read 0. An AND gate between the old next-state net and the D pin
# of u_registers.overrun_clear_queued, with an OR of the two bits, makes the new
# function, and no start cell is removed.

set ::patch_prefix eco2_

source [file join $::env(REPOSITORY) eco procs.tcl]

proc make_patch {} {
  # Drop the queued clear while PIX_READY and OVERRUN read 0
  set kept [gate sg13g2_or2_1 clear_kept [list A [q u_registers.u_status_sync.data_out\[0\]] \
    B [q u_registers.u_status_sync.data_out\[4\]]]]
  rectify u_registers.overrun_clear_queued sg13g2_and2_1 [list A OLD B $kept]
}
