# Square derivative

# Outline
# A 1:1 core at the same 52% after the clock tree, sized by the floorplan stage from the same cell area,
# gives 696 rows of 3,480 sites (187.92 um) and a die of 192.24 um with the 2.16 um margins.
export ASPECT_RATIO := 1
export FROZEN_DIE := 192.24 192.24

# Reference macros in two tiers under the band
# A row of four pairs (181.8 um) leaves 6.2 um of the 187.9 um core, too little for the edge clearance
# and the write-back fences, so each group's pairs stand one above the other. An 8 um gap between the
# tiers opens the channels at the upper tier's read pins and the lower tier's address pins. It left 1
# gcell edge over capacity at placement against 7 with the tiers abutting, and keeps the lower tier and
# the second fence clear of the boundary macro's halo, which a 10 um gap would not.
export REFERENCE_TIERS := 2
export TIER_GAP := 8

# Pins, bumps and sign-off
export PIN_REFERENCE := signoff/square_pins.lef
export BUMP_MAP := signoff/bumps_square.toml
export SIGNOFF_CONFIGS := signoff/inter_pred_square.toml signoff/inter_pred_square_1200.toml

# Write-back links over the tiers
# The two tiers and their gap are 92 um tall, so 4 links a micron over them leave 144 links for the 22 um
# of the fences' span beside them, about 6.5 a micron, against release 2.1's 10.
export LINKS_OVER_ROW := 4
export CHANNEL_FEEDS := band

# Macro clock lead corrections, from the extracted leads of a routed pass of this floorplan
export MACRO_LEAD_CORRECTIONS := flow/square_leads.tsv

# First write-back stage at its pins
# The pins span 78 um of the fence's 114 um, and global placement left the first-stage flops at the
# fence's bottom, up to 74 um of input wire below their pins.
export INPUT_FLOPS_AT_PINS := yes


# Write-back link repeaters
# The groups' channels stand 110 um apart, and the middle piece of each link took a BUFx5 and 130 of the
# write-back flops an SDFHx2. Repeaters at the thirds of the link, in the open core between the groups,
# give three pieces of about 53 um.
export LINK_REPEATERS := thirds
