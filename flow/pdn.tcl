# ---------------------------------------------------------------------------
# pdn.tcl    Power grid of the Glarus-CFR block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The grid ends at M7, which carries the supply pins. M8 and M9 belong to the
# SoC, whose M8 straps cross the M7 straps and feed them.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps, cut over the RAMs, which have their own below
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# Upper straps and supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the cut spacing rules: widen their pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# RAM grid
# ---------------------------------------------------------------------------

# The RAM supply pins are M4 rails across the whole macro. The static
# analysis draws each macro's current at its centre, so a core strap every
# 5.4 um left up to 24 mV on a single V4 there. Straps every 0.768 um over
# the macro give every rail a via within 0.4 um of any point.
define_pdn_grid -name ram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid ram -layer M5 -width 0.120 -spacing 0.072 -pitch 0.768 -offset 0.300
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
