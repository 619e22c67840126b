#!/usr/bin/env bash
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
