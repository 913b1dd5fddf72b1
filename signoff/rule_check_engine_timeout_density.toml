# DENSITY RULES ON THE 117.6 MHZ TAPE-OUT DATABASE
# The line time-out configuration with the kit's density deck switched on,
# for make tapeout-density. Every rule but TopMetal2's global density must
# pass, since TopMetal2 belongs to the chip.
include = "signoff/rule_check_engine_timeout.toml"

# The main deck runs in the configuration's own sign-off run, with the extra
# rules. This run needs the density deck only, beside the main one.
[decks]
density = true
extra_rules = false
