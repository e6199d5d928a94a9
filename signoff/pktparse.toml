include = "signoff/pktparse.limits.toml"
design = "designs/pktparse/design.json"

# The SDC takes the period from the flow configuration.
[[mode]]
name = "func"
sdc = ["designs/pktparse/flow/pktparse.sdc"]
vars = { PKTPARSE_PERIOD = "6.2" }

[files]
synth = "build/pktparse/results/ihp-sg13g2/pktparse/base/1_2_yosys.v"
odb = "build/pktparse/results/ihp-sg13g2/pktparse/base/6_final.odb"
gds = "build/pktparse/results/ihp-sg13g2/pktparse/base/6_final.gds"
