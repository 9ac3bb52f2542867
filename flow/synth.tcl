# Synthesis of one variant, run by flow/synth.sh as yosys -c flow/synth.tcl
# with VARIANT_B, PRIMITIVES, SOURCES (one per line), OUT and
# CONTROL_SET_LEAST in the environment.
#
# Synthesis stops before flip-flop mapping, so that a synchronous reset
# shared by fewer than CONTROL_SET_LEAST flip-flops on one clock becomes a
# gate in front of D (flow/control_sets.py, Floorplan), and then goes on.
yosys -import
set out $::env(OUT)
read_slang -G VARIANT_B=$::env(VARIANT_B) --top antwren_top $::env(PRIMITIVES) {*}[split [string trim $::env(SOURCES)] "\n"]
hierarchy -check -top antwren_top
synth_ecp5 -top antwren_top -nowidelut -run begin:map_ffs

# only the design itself: the library's models hold processes, which JSON
# cannot carry
select antwren_top
write_json -selected $out/gates.json
select -clear
exec python3 flow/control_sets.py $out/gates.json $::env(CONTROL_SET_LEAST) $out/reset_as_logic.txt > $out/control_sets.txt
file delete $out/gates.json

select -read $out/reset_as_logic.txt
dffunmap -srst-only
select -clear
synth_ecp5 -top antwren_top -nowidelut -run map_ffs:
setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=SCLK_CENTERED %i
write_json $out/antwren_$::env(VARIANT).json
tee -q -o $out/utilization.txt stat
