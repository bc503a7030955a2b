# Queued OVERRUN clear across a pixel reset

# One register's next state changes, and no register is added: the queued
# clear of STATUS.OVERRUN is dropped while the synchronized PIX_READY is 0. An
# AND gate with PIX_READY between the old next-state net and the D pin of
# u_registers.overrun_clear_queued makes the new function, and no start cell
# is removed.

set ::patch_prefix eco2_

source [file join $::env(REPOSITORY) eco procs.tcl]

proc make_patch {} {
  # Drop the queued clear while PIX_READY reads 0
  rectify u_registers.overrun_clear_queued sg13g2_and2_1 [list A OLD B [q u_registers.u_status_sync.data_out\[0\]]]
}
