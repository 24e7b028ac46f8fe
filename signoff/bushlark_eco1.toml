include = ["signoff/bushlark.limits.toml", "signoff/bushlark_common.toml"]
design = "build/eco1/src/design.json"

# Release 1.3, the picture interrupt after delivery, as an ECO on the
# routed release 1.2 database
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[frozen]
start = "build/flow/14_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "filler cells are taken out where the new cells stand and put back around them"

# Picture-sent toggle from the result port to the parser
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_result_port.picture_sent"]
reason = "a toggle that changes once for each picture, at least ten ifc_clk cycles apart, through u_sent_sync"
