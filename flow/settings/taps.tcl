# Tap cell settings

# Tap pitch along a row in um, staggered between rows
set tap_distance 25.0
