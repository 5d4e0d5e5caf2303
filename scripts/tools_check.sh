#!/bin/bash
# ==============================================================================
# tools_check.sh: tools, flow platform and PDK in place
# ==============================================================================

# Words: commands that answer --version, besides the open tools below.
set -uo pipefail

failed=0

report() {
  printf '%-10s %s\n' "$1" "$2"
}

version_of() {
  local name=$1 output
  shift
  if ! command -v "$1" > /dev/null; then
    report "$name" "MISSING: $1 is not on PATH"
    failed=$((failed + 1))
  elif ! output=$("$@" 2>&1) || [ -z "$output" ]; then
    report "$name" "FAILED: '$*' exits with an error"
    failed=$((failed + 1))
  else
    report "$name" "$(head -n 1 <<< "$output")"
  fi
}

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

version_of signoff signoff --version
for tool in "$@"; do
  version_of "$tool" "$tool" --version
done
version_of openroad openroad -version
version_of verilator verilator --version
version_of python3 python3 --version

# ------------------------------------------------------------------------------
# PDK and flow platform
# ------------------------------------------------------------------------------

kit=${PDK_ROOT:-}/ihp-sg13g2
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
views=(
  "$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
  "$kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
  "$kit/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
  "$kit/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
  "$platform/lef/sg13g2_tech.lef"
  "$platform/lef/sg13g2_stdcell.lef"
  "$platform/gds/sg13g2_stdcell.gds"
  "$platform/setRC.tcl"
)
for corner in slow_1p08V_125C fast_1p32V_m55C; do
  views+=("$kit/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib")
  views+=("$kit/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib")
done
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  views+=("$platform/lib/sg13g2_stdcell_$corner.lib")
done

missing=0
for view in "${views[@]}"; do
  if [ ! -s "$view" ]; then
    report PDK "MISSING: $view"
    missing=$((missing + 1))
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ -z "${FLOW_HOME:-}" ]; then
  report PDK "MISSING: PDK_ROOT or FLOW_HOME is not set"
  missing=$((missing + 1))
fi
if [ "$missing" -eq 0 ]; then
  release=$(grep -m 1 '^## \[' "$kit/CHANGELOG.md" 2>/dev/null | sed 's/^## //')
  report PDK "ihp-sg13g2 in $kit, ${release:-release not recorded}, ${#views[@]} views used by the flow"
else
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ] || echo "$failed tools or views missing"
exit $(( failed ? 1 : 0 ))
