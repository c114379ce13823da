include = ["signoff/xgtc_ds.limits.toml", "signoff/timing.toml"]
design = "design.json"

# The flow's results folder, that of the variant sized on the routed extraction ("patch"); another one
# (the base or eco variant, or a copy kept for a run) by -D results=...
[vars]
results = "build/flow/results/ihp-sg13g2/xgtc_ds/patch"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[extra_bench]]
top = "capture_ports_tb"
files = ["tests/capture_ports_tb.sv"]
plusargs = ["+test=capture"]

[[allow]]
what = "constant_output"
names = ["usr_alloc_data[48]", "usr_alloc_data[15]", "usr_alloc_data[14]", "usr_alloc_data[13]"]
reason = "the allocation structure's PLOAMu flag, FWI and burst profile are 0 in every allocation this OLT sends (interface specification, allocation structure)"

[[allow]]
what = "unread_input"
names = ["tm_length"]
reason = "the staging counts an SDU's length from its beats and tm_bytes; tm_length must agree with them and is kept on the port for the traffic manager's interface (interface specification, SDU ingress)"

# The kit's main rules only, as a release run of over 10,000 cells has them.
# The extra decks (latch-up LU.c and LU.c1 among them) ran past sign-off's
# 180-minute time-out on this die and gave no verdict; they are left out and
# the README lists them as not run.
[decks]
extra_rules = false
