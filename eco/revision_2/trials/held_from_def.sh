#!/bin/bash
# Trial h of revision 2 (runs/revision_2.rst): the changed nets routed with every
# other net held as special wiring, in a session read from the DEF. A trial, not
# part of the flow. Needs the release's final database in build/flow and the
# netlist difference in build/eco1/diff (make eco-diff). Usage: held_from_def.sh SCRATCH_FOLDER
set -euo pipefail
scratch=$(realpath -m "${1:?usage: held_from_def.sh SCRATCH_FOLDER}")
repository=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$scratch/flow/reports"
git -C "$repository" show f308d27:eco/hold_wires.tcl >"$scratch/hold_wires_d.tcl"
python3 "$repository/eco/trials/prepare_held.py" "$repository/eco/apply.tcl" "$scratch/prepare.tcl"
export FLOW_BUILD=$scratch/flow REPORTS=$scratch/flow/reports REPOSITORY=$repository SCRATCH=$scratch THREADS=4 \
	FLOW_SDC=$repository/constraints/wrasse_pmv_flow.sdc ECO_START=$repository/build/flow/9_final.odb ECO_OUTPUT=eco1 \
	ECO_DIFF=$repository/build/eco1/diff PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} KEEP_PINS=1
openroad -no_init -no_splash -exit -threads 4 "$scratch/prepare.tcl" >"$scratch/prepare.log" 2>&1
openroad -no_init -no_splash -exit -threads 4 "$repository/eco/trials/route_held.tcl" >"$scratch/route_held.log" 2>&1
