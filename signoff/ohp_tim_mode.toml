# ============================================================================
# ohp_tim_mode.toml        Sign-off of the TIM detection mode ECO
# ============================================================================

include  = ["signoff/ohp.limits.toml", "signoff/ohp_common.toml"]
design   = "eco/tim_mode.json"
patience = 3

[files]
synth = "build/tim_mode/1_synth.v"
odb   = "build/tim_mode/7_eco.odb"
gds   = "build/tim_mode/7_eco.gds"

# ----------------------------------------------------------------------------
# ECO against release 1.1's final database
# ----------------------------------------------------------------------------

# The exceptions are the four new flops, sinks added to the clock tree, and
# the cells that the patch sweeps, as the "removed" lines of
# build/tim_mode/reports/tim_mode_patch.rpt list them (flow/eco_patch.py)
[frozen]
start  = "build/ohp/7_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the four flops of TIM_MODE are new sinks of the hclk tree and of the configuration bank's gate, and the 191 swept cells are gates of the replaced cones of d_tim and hrdata[5:4] and three placement buffers on them, which no load reads after the patch (Specification, section 17.1)"
except = [
    "cfg_bus_tim_mode[0]$_SDFFE_PN0P_", "cfg_bus_tim_mode[1]$_SDFFE_PN0P_",
    "cfg_tim_mode[0]$_SDFF_PP0_", "cfg_tim_mode[1]$_SDFF_PP0_",
    "_53586_", "_53592_", "_53593_", "_53601_", "_53602_", "_53605_",
    "_53609_", "_53616_", "_53617_", "_53624_", "_53625_", "_53635_",
    "_53636_", "_53637_", "_53640_", "_53642_", "_53643_", "_53648_",
    "_53651_", "_53653_", "_53655_", "_53656_", "_53657_", "_53660_",
    "_53661_", "_53664_", "_53665_", "_53666_", "_53668_", "_53669_",
    "_53671_", "_53672_", "_53677_", "_53678_", "_53680_", "_53682_",
    "_53683_", "_53686_", "_53687_", "_53688_", "_53690_", "_53692_",
    "_53693_", "_53696_", "_53697_", "_53698_", "_53699_", "_53701_",
    "_53703_", "_53704_", "_53705_", "_53707_", "_53708_", "_53709_",
    "_53711_", "_53712_", "_53713_", "_53716_", "_53718_", "_53719_",
    "_53720_", "_53721_", "_53722_", "_53723_", "_53726_", "_53729_",
    "_53730_", "_53731_", "_53739_", "_53742_", "_53743_", "_53745_",
    "_53746_", "_53757_", "_53758_", "_53765_", "_53766_", "_53777_",
    "_53778_", "_53779_", "_53780_", "_53781_", "_53783_", "_53788_",
    "_53793_", "_53794_", "_53795_", "_53801_", "_53803_", "_53809_",
    "_53813_", "_53814_", "_53815_", "_53817_", "_53819_", "_53820_",
    "_53822_", "_53824_", "_53825_", "_53826_", "_53827_", "_53828_",
    "_53829_", "_53831_", "_53832_", "_53834_", "_53835_", "_53836_",
    "_53837_", "_53838_", "_53841_", "_53845_", "_53846_", "_53848_",
    "_53849_", "_53850_", "_53853_", "_53854_", "_53856_", "_53858_",
    "_53861_", "_53862_", "_53865_", "_53866_", "_53867_", "_53868_",
    "_53871_", "_53872_", "_53874_", "_53875_", "_53877_", "_53878_",
    "_53879_", "_53880_", "_53882_", "_53884_", "_53885_", "_53887_",
    "_53888_", "_53890_", "_53891_", "_53892_", "_53894_", "_53896_",
    "_53897_", "_53898_", "_53900_", "_53902_", "_53903_", "_53905_",
    "_53906_", "_53907_", "_53909_", "_53912_", "_53913_", "_53914_",
    "_53915_", "_53917_", "_53919_", "_53921_", "_53922_", "_53923_",
    "_53925_", "_53930_", "_53934_", "_53935_", "_53936_", "_53937_",
    "_53938_", "_53939_", "_53940_", "_53941_", "_56543_", "_56544_",
    "_56545_", "_56576_", "_56577_", "_56578_", "_56579_", "_56614_",
    "_56634_", "_56635_", "_56636_", "_56637_", "_56638_", "_56640_",
    "_56641_", "_56642_", "place3428", "place3467", "place4818"
]

# Targets derived from the patch's difference (Specification, section 17.3)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 220

[[goal]]
figure = "cells_removed"
max    = 191

[[goal]]
figure = "nets_rerouted"
max    = 1330
