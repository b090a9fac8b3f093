# ============================================================================
# ohp.toml                 Sign-off configuration of the ohp block
# ============================================================================

include  = ["signoff/ohp.limits.toml", "signoff/ohp_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/ohp/1_synth.v"
odb   = "build/ohp/7_eco.odb"
gds   = "build/ohp/7_eco.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

[frozen]                           # the ECO against the routed layout it starts from
start  = "build/ohp/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "the ECO stage repairs design rules, setup and hold by buffering and sizing alone, and leaves the ports, their pins and the outline as routed"
