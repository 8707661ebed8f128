# UNPACKED ARRAYS AS REGISTERS (SYNTH_CANONICALIZE_TCL)
# The RTL writes its delay lines, CORDIC stages and pipelines as unpacked arrays, which the frontend takes as
# memories. Left to the coarse synthesis, the words of such an array are merged into one wide word before they are
# mapped to flops, and each flop is then named by its position in that word (u_nco.y[0][199] in run r07), which the
# sign-off comparison with the RTL cannot pair with the array element u_nco.y[9][19]: 1,694 registers of r07's
# synthesized netlist had no partner. Mapped here, each word becomes a register of its own with the element's name.
# Processes are converted without ROM inference, so that case tables stay logic, as sign-off reads the RTL.
proc -norom
memory_collect
memory_map
opt_clean
