# Registers whose next state differs between the two synthesized netlists
read_rtlil frozen.il
read_rtlil patched.il
async2sync
equiv_make frozen patched equiv
equiv_simple -seq 1
equiv_induct
tee -o status.txt equiv_status
