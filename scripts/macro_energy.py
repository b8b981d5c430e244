# ==============================================================================
# macro_energy.py              Access energies of the level's macro
# ==============================================================================

import os
import sys

# Typical energies of the kit's macros, pJ a read and a write
ENERGY_PJ = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (68.9, 80.0),
             "RM_IHPSG13_1P_1024x64_c2_bm_bist": (91.8, 110.9)}


def level_macro():
    """Name, read and write energy of the macro that the Makefile exports for the level."""
    macro = os.environ.get("MACRO_NAME")
    if not macro:
        sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
    if macro not in ENERGY_PJ:
        sys.exit(f"FAIL: no access energies for {macro}")
    return (macro, *ENERGY_PJ[macro])
