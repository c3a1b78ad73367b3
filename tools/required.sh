#!/usr/bin/env bash
# The flow's own tools come with the machine image, and no registry serves them.
status=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "the flow needs $tool, which this machine lacks"
    status=1
  fi
done
exit $status
