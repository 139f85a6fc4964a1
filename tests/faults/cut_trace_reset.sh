#!/bin/sh
# Fault: trace reset never reaches its domain
set -e

# Tie the first stage of the clk_trc reset synchronizer inactive
netlist=build/handoff/trenc.v
python3 tb/xsim/cut_reset.py $netlist trc $netlist.fault

# Replace the netlist, never writing through a link
mv -f $netlist.fault $netlist
echo "fault: wrote $netlist"
