# ============================================================================
# synth_names.tcl : register arrays and state registers keep RTL names
# ============================================================================

# Register arrays become flops here, ahead of the memory passes of synthesis.
# Those passes widen an array's words (entry_beats[1][0] became
# entry_beats[0][3]) and renumber the bits left once constant columns are
# dropped, so the flops' names no longer match the RTL bits.
memory_collect
memory_map

# State registers keep their RTL encoding. A recoded state bit keeps its old
# name with a new meaning, and a one-hot bit equal to another flop is merged
# into it.
setattr -set fsm_encoding {"none"} {t:$dff} {%co:+[Q]} {w:*} %i
