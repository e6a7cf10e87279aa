# -----------------------------------------------------------------------------
# sapodilla_aqm.toml
# Sign-off configuration of the sapodilla_aqm block
# -----------------------------------------------------------------------------
include = "signoff/sapodilla_aqm.limits.toml"
design  = "design.json"

# =============================================================================
# Corners
# =============================================================================
# Aged SS libraries, derived by the flow from the kit's SS views
[[corner]]
name = "SS_aged"
lib  = ["build/flow/lib/asap7sc7p5t_*_SS_aged_*.lib"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
