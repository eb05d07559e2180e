#!/bin/bash
# the team's own tools are installed on the build machines; stop early and
# plainly when one is missing
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" > /dev/null; then
        printf '%-8s %s\n' "$tool" "$("$tool" --version 2>&1 | head -1)"
    else
        echo "ci: $tool is not installed"
        status=1
    fi
done
exit $status
