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
except = [
    "_168380_",
    "eco1_clkbuf_leaf_0",
    "u_core.u_res_fifo.storage*80*",
    "u_core.u_result_port.picture_end$_DFFE_PN0P_",
    "u_core.u_result_port.picture_sent$_DFFE_PN0P_",
    "u_core.u_sent_sync.*",
    "u_core.u_packet_parser.picture_sent_seen$_DFF_PN0_",
]
reason = "the ECO removes the o21ai of the old set term of cause_picture, and its nine new flops join their domains' trees, two of them on a new leaf buffer beside the result port, whose leaves are all at the fanout limit"

# Picture-sent toggle from the result port to the parser
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_result_port.picture_sent"]
reason = "a toggle that changes once for each picture, at least ten ifc_clk cycles apart, through u_sent_sync"

# Size of the change, from the ECO plan: 9 flops, about 16 gates, 4 ties,
# up to 6 buffers on the two long nets and a leaf buffer, with room for a
# few antenna diodes; the one o21ai of the old set term goes
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

# Nets of the new cells, the nets they tap and the removed gate's nets
[[goal]]
figure = "nets_rerouted"
max = 100
