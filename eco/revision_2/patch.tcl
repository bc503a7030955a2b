# Revision 2 netlist change

# The change, as the difference between the two synthesized netlists gives it
# (eco/diff.ys), made on the routed netlist. Registers that revision 2 adds
# take the names that its synthesis gives them. Registers whose next state
# changes keep their cells, and a small rectifying gate between the old
# next-state net and the D pin makes the new function, so that no start cell
# is removed:
#   u_ahb_slave: a write to STATUS is served as a register write, not refused
#   u_ahb_slave.ahb_hrdata[1:0]: ID bits 0 and 1 invert (0x504D5601 to 0x504D5602)
#   u_ahb_slave.ahb_hrdata[4]: STATUS.OVERRUN reads 0 while a clear is busy
#   u_output_stage.overrun: a clear resets it unless a set comes at the same edge

set ::patch_prefix eco1_

source [file join $::env(REPOSITORY) eco procs.tcl]

proc make_patch {} {
  # Write to STATUS (offset 0x08, haddr[3] alone set), decoded from the address
  # phase as the slave decodes a refusal
  set zero_high [gate sg13g2_nor4_1 status_write_zero_high [list A [port ahb_haddr\[15\]] B [port ahb_haddr\[14\]] \
    C [port ahb_haddr\[13\]] D [port ahb_haddr\[12\]]]]
  set zero_middle [gate sg13g2_nor4_1 status_write_zero_middle [list A [port ahb_haddr\[11\]] B [port ahb_haddr\[10\]] \
    C [port ahb_haddr\[9\]] D [port ahb_haddr\[8\]]]]
  set zero_low [gate sg13g2_nor4_1 status_write_zero_low [list A [port ahb_haddr\[7\]] B [port ahb_haddr\[6\]] \
    C [port ahb_haddr\[5\]] D [port ahb_haddr\[4\]]]]
  set zero_word [gate sg13g2_nor4_1 status_write_zero_word [list A [port ahb_haddr\[2\]] B [port ahb_haddr\[1\]] \
    C [port ahb_haddr\[0\]] D [port ahb_hsize\[2\]]]]
  set size_word [gate sg13g2_nor2b_1 status_write_size [list A [port ahb_hsize\[0\]] B_N [port ahb_hsize\[1\]]]]
  set zeros [gate sg13g2_and4_1 status_write_zeros [list A $zero_high B $zero_middle C $zero_low D $zero_word]]
  set transfer [gate sg13g2_and4_1 status_write_transfer [list A [port ahb_haddr\[3\]] B [port ahb_hsel] \
    C [port ahb_hready] D [port ahb_htrans\[1\]]]]
  set ready [gate sg13g2_and3_1 status_write_ready [list A [port ahb_hwrite] B [q u_ahb_slave.ahb_hreadyout] \
    C $size_word]]
  set status_write [gate sg13g2_and3_1 status_write [list A $zeros B $transfer C $ready]]

  # Serve it as a register write: OKAY with no wait state, and a commit
  rectify u_ahb_slave.ahb_hreadyout sg13g2_or2_1 [list A OLD B $status_write]
  rectify u_ahb_slave.write_accept sg13g2_or2_1 [list A OLD B $status_write]
  rectify u_ahb_slave.ahb_hresp sg13g2_nor2b_1 [list A $status_write B_N OLD]
  rectify u_ahb_slave.read_wait sg13g2_nor2b_1 [list A $status_write B_N OLD]
  rectify u_ahb_slave.error_first sg13g2_mux2_1 [list A0 OLD A1 [q u_ahb_slave.error_first] S $status_write]

  # Commit of a write of 1 to STATUS.OVERRUN
  set index_other [gate sg13g2_nor3_1 clear_index_other [list A [q u_ahb_slave.register_write_index\[3\]] \
    B [q u_ahb_slave.register_write_index\[2\]] C [q u_ahb_slave.register_write_index\[0\]]]]
  set clear_write [gate sg13g2_and4_1 clear_write [list A [q u_ahb_slave.register_write] \
    B [q u_ahb_slave.register_write_index\[1\]] C $index_other D [q u_ahb_slave.register_write_data\[4\]]]]

  # Guard after reset, as the other handshakes have it
  set link_high [gate sg13g2_and2_1 clear_link_high [list A [q u_registers.link_count\[2\]] \
    B [q u_registers.link_count\[1\]]]]
  set link_ready [gate sg13g2_nor2b_1 clear_link_ready [list A [q u_registers.link_count\[0\]] B_N $link_high]]

  # Request side of the clear's handshake
  set acknowledge_stage [register u_registers.u_overrun_clear_acknowledge_sync.stage1 DFF_PN0 \
    u_registers.u_overrun_clear_acknowledge_sync.stage1 [new_net overrun_clear_acknowledge]]
  set acknowledge_seen [register u_registers.u_overrun_clear_acknowledge_sync.data_out DFF_PN0 \
    u_registers.overrun_clear_acknowledge_seen $acknowledge_stage]
  set queued_next [new_net ${::patch_prefix}clear_queued_next]
  set request_next [new_net ${::patch_prefix}clear_request_next]
  set queued [register u_registers.overrun_clear_queued DFFE_PN0P u_registers.overrun_clear_queued $queued_next]
  set request [register u_registers.overrun_clear_request DFFE_PN0P overrun_clear_request $request_next]
  set idle [gate sg13g2_nor2_1 clear_idle [list A $request B $acknowledge_seen]]
  set start [gate sg13g2_and3_1 clear_start [list A $queued B $link_ready C $idle]]
  set queued_held [gate sg13g2_nor2b_1 clear_queued_held [list A $start B_N $queued]]
  set request_held [gate sg13g2_nor2b_1 clear_request_held [list A $acknowledge_seen B_N $request]]
  set cell [lindex [gate_cell [gate sg13g2_or2_1 clear_queued_or [list A $clear_write B $queued_held]]] 0]
  move_output $cell $queued_next
  set cell [lindex [gate_cell [gate sg13g2_or2_1 clear_request_or [list A $start B $request_held]]] 0]
  move_output $cell $request_next
  set busy [gate sg13g2_or4_1 clear_busy [list A $clear_write B $queued C $request D $acknowledge_seen]]

  # Read data: ID revision 2, and OVERRUN masked while the clear is busy
  set read_id [gate sg13g2_nor4_1 read_index_id [list A [q u_ahb_slave.address\[3\]] B [q u_ahb_slave.address\[2\]] \
    C [q u_ahb_slave.address\[1\]] D [q u_ahb_slave.address\[0\]]]]
  set read_other [gate sg13g2_nor3_1 read_index_other [list A [q u_ahb_slave.address\[3\]] \
    B [q u_ahb_slave.address\[2\]] C [q u_ahb_slave.address\[0\]]]]
  set id_read [gate sg13g2_and2_1 id_read [list A [q u_ahb_slave.read_wait] B $read_id]]
  set status_masked [gate sg13g2_and4_1 status_read_masked [list A [q u_ahb_slave.read_wait] \
    B [q u_ahb_slave.address\[1\]] C $read_other D $busy]]
  rectify u_ahb_slave.ahb_hrdata\[0\] sg13g2_xor2_1 [list A OLD B $id_read]
  rectify u_ahb_slave.ahb_hrdata\[1\] sg13g2_xor2_1 [list A OLD B $id_read]
  rectify u_ahb_slave.ahb_hrdata\[4\] sg13g2_nor2b_1 [list A $status_masked B_N OLD]

  # Acknowledge side in the pixel domain
  set request_stage [register u_pixel_bridge.u_overrun_clear_request_sync.stage1 DFF_PN0 \
    u_pixel_bridge.u_overrun_clear_request_sync.stage1 $request]
  set request_seen [register u_pixel_bridge.u_overrun_clear_request_sync.data_out DFF_PN0 \
    u_pixel_bridge.overrun_clear_request_seen $request_stage]
  set acknowledge [register u_pixel_bridge.overrun_clear_acknowledge DFF_PN0 overrun_clear_acknowledge $request_seen]
  set clear [gate sg13g2_nor2b_1 overrun_clear [list A $acknowledge B_N $request_seen]]

  # Clear OVERRUN unless an end mark meets the full queue at the same edge
  set count_low [gate sg13g2_nor2_1 overrun_count_low [list A [q u_output_stage.count\[1\]] \
    B [q u_output_stage.count\[0\]]]]
  set overrun_set [gate sg13g2_and3_1 overrun_set [list A [q u_input_stage.end_valid] \
    B [q u_output_stage.count\[2\]] C $count_low]]
  set cleared [gate sg13g2_nor2b_1 overrun_cleared [list A $overrun_set B_N $clear]]
  rectify u_output_stage.overrun sg13g2_nor2b_1 [list A $cleared B_N OLD]
}

