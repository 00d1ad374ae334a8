#!/usr/bin/env bash
# Tool presence check
set -u
missing=0
for tool in signoff verilator yosys openroad sta klayout iverilog python3 make; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "found $tool: $(command -v "$tool")"
    else
        echo "missing tool: $tool"
        missing=1
    fi
done
if ! python3 -c 'import numpy' 2>/dev/null; then
    echo "missing Python module: numpy"
    missing=1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "missing OpenROAD-flow-scripts with the asap7 platform (FLOW_HOME)"
    missing=1
fi
exit $missing
