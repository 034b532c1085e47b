# RTL of one level as plain Verilog for Icarus
yosys -import

# macros and the clock gate stay black boxes
foreach lib $::env(XRESET_BLACKBOX_LIBS) {
  read_liberty -lib $lib
}

set sources {}
foreach path $::env(XRESET_FILES) {
  lappend sources [file join $::env(XRESET_ROOT) $path]
}

# Processes are lowered here rather than by the frontend, and without ROMs,
# so that case statements stay multiplexers and no initial block is written.
read_slang --threads 1 --no-proc --top $::env(XRESET_TOP) {*}$sources
hierarchy -check -top $::env(XRESET_TOP)
yosys proc -norom

# Parallel multiplexers become trees of two-way multiplexers, because
# write_verilog prints them as casez, which takes the default on an X select
# and would hide the very values we look for.
pmuxtree
bwmuxmap

# Initial values are removed, so every flop starts at X as in silicon.
setattr -unset init
opt_clean
write_verilog -noattr $::env(XRESET_OUT)
