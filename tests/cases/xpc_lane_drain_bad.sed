s/assign pipeline_empty = !ingress_valid & /assign pipeline_empty = !1'b0 \& /
