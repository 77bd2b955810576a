# The layout tool's coupling-noise cures buffer nets into and over hardened blocks, about 3,800 at the
# top, for noise that no sign-off check here analyzes; they are switched off. The setting is kept in the
# database, so it holds for the later stages too.
set_signoff_parts -noise_cures 0
