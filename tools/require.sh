#!/usr/bin/env bash
# Fails when a tool that the flow, the checks or sign-off calls is not on the path.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
