#!/usr/bin/env bash
# ============================================================================
# check_tools.sh  Tools and kit that the flow and sign-off need
# ============================================================================
set -uo pipefail

missing=0
found=0

report_missing() {
  echo "check_tools: $1"
  missing=$((missing + 1))
}

# Every probe is bounded, so that a hung tool cannot stall the check.
probe_seconds=5
if ! command -v timeout > /dev/null; then
  echo "check_tools: timeout (coreutils) not found, no tool can be probed"
  exit 1
fi

probe() {
  timeout "$probe_seconds" "$@" < /dev/null > /dev/null 2>&1
}

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

programs=(make sed grep sha256sum cmp tee realpath
          yosys openroad klayout verilator iverilog vvp xvfb-run Xvfb signoff python3 patch)
for program in "${programs[@]}"; do
  if command -v "$program" > /dev/null; then
    found=$((found + 1))
  else
    report_missing "$program not found on PATH"
  fi
done

# ----------------------------------------------------------------------------
# Features
# ----------------------------------------------------------------------------

# yosys exits 0 on help for an unknown command, so its text is read instead.
if command -v yosys > /dev/null; then
  slang_help=$(timeout "$probe_seconds" yosys -p 'help read_slang' < /dev/null 2>&1)
  if ! grep -q 'read_slang \[options\]' <<< "$slang_help"; then
    report_missing "yosys has no read_slang frontend"
  fi
fi

if command -v openroad > /dev/null; then
  probe openroad -version || report_missing "openroad does not start"
  odb_probe=$(mktemp --suffix=.py)
  echo 'import odb' > "$odb_probe"
  probe openroad -python -exit "$odb_probe" || report_missing "openroad -python cannot import odb"
  rm -f "$odb_probe"
fi

if command -v klayout > /dev/null; then
  probe klayout -v || report_missing "klayout does not start"
fi

# KLayout's Python module, in the interpreter that the kit's scripts use
klayout_python=${PYTHON_EXE:-python3}
if ! probe "$klayout_python" -c 'import klayout.db'; then
  report_missing "$klayout_python cannot import klayout.db"
fi

if command -v python3 > /dev/null; then
  probe python3 -c 'import tomllib' || report_missing "python3 has no tomllib (3.11 or later needed)"
fi

for program in verilator iverilog vvp patch; do
  if command -v "$program" > /dev/null; then
    case $program in
      verilator) version_flag=--version ;;
      patch)     version_flag=--version ;;
      *)         version_flag=-V ;;
    esac
    probe "$program" "$version_flag" || report_missing "$program does not start"
  fi
done

if command -v signoff > /dev/null; then
  probe signoff help || report_missing "signoff does not start"
fi

# ----------------------------------------------------------------------------
# Kit and flow platform
# ----------------------------------------------------------------------------

if [[ -z ${PDK_ROOT:-} ]]; then
  report_missing "PDK_ROOT is not set"
else
  kit=$PDK_ROOT/ihp-sg13g2
  for folder in libs.ref/sg13g2_stdcell libs.ref/sg13g2_io libs.ref/sg13g2_sram libs.tech/klayout; do
    if [[ -d $kit/$folder ]]; then
      found=$((found + 1))
    else
      report_missing "$kit/$folder not found"
    fi
  done
fi

# Bond pad view, extraction rules and GDS layer map
if [[ -z ${FLOW_HOME:-} ]]; then
  report_missing "FLOW_HOME is not set"
elif [[ -d $FLOW_HOME/platforms/ihp-sg13g2 ]]; then
  found=$((found + 1))
else
  report_missing "$FLOW_HOME/platforms/ihp-sg13g2 not found"
fi

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if ((missing > 0)); then
  exit 1
fi
echo "check_tools: $found programs and folders found"
