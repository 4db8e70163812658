#!/bin/bash
# Runs the top's ECO rounds, each in an OpenROAD session of its own; the arguments are the OpenROAD
# command line.
set -euo pipefail
for round in 1 2 3 4; do
    ECO_ROUND=$round "$@" flow/jtr_top/eco.tcl
done
