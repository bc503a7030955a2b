# Grid analysis settings

set ::flow(ir_activity) 0.1
