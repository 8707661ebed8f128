# UNPACKED ARRAYS AS REGISTERS (SYNTH_CANONICALIZE_TCL)
# The RTL writes its delay lines, CORDIC stages and pipelines as unpacked arrays, which the frontend takes as
# memories. Left to the coarse synthesis, the words of such an array are merged into one wide word before they are
# mapped to flops, and each flop is then named by its position in that word (u_nco.y[0][199] in run r07), which the
# sign-off comparison with the RTL cannot pair with the array element u_nco.y[9][19]: 1,694 registers of r07's
# synthesized netlist had no partner. Mapped here, each word becomes a register of its own with the element's name.
# The frontend has converted the processes already; proc here only takes any that are left, without ROM inference.
yosys proc -norom
memory_collect
memory_map

# A read beyond an array's last word leaves the mapped read multiplexer undriven, which sign-off reads as 0
setundef -undriven -zero
opt_clean
