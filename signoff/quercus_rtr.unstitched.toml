# Quercus-RTR sign-off of a netlist before scan stitching

# Use this file only for a database written before global placement, such as
# the synthesised netlist linked by OpenROAD. On the stitched layout these
# entries match nothing, which fails the check structure.
name = "quercus_rtr"
include = "signoff/quercus_rtr.toml"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "scan_out reads 0 until the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "scan_in has no load until the chains are stitched after global placement"
