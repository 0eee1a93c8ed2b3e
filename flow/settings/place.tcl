# Placement settings

# Target cell density in the free rows, well above the mean so that cells gather at the SRAM pins
set place_density 0.60
