# ==============================================================================
# ci.mk: tool names and the equivalence command
# ==============================================================================

# Each answers --version.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Words of the wrapper: options, then the RTL files.
EQUIV := bash tools/equiv.sh
