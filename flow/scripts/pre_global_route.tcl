# Repair scope at global routing

# Repair only the worst fifth of the setup endpoints after global routing
# Global-route parasitics read about 40 ps worse than placement's here, and repairing every
# endpoint against them took over 40 minutes without moving the worst slack.
set ::env(TNS_END_PERCENT) 20
