include = ["signoff/mgu.limits.toml", "signoff/mgu_common.toml"]
name = "mgu_n1"
design = "build/n1/design.json"

[files]
synth = "build/n1/tree/build/synth/mgu.v"
odb = "build/n1/tree/build/final/mgu.odb"
gds = "build/n1/tree/build/final/mgu.gds"

# METAL-ONLY ECO ON RELEASE 1.1
# STATUS.DONE (finding N1) is wired from spare cells. Cells, places, fill, pins and outline stay those of the release
# 1.1 database.
[frozen]
start = "build/final/mgu.odb"
keep = ["base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
