# -----------------------------------------------------------------------------
# sapodilla_aqm.toml
# Sign-off configuration of the sapodilla_aqm block
# -----------------------------------------------------------------------------
include = "signoff/sapodilla_aqm.limits.toml"
design = "design.json"
