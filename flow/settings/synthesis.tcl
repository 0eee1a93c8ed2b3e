# Synthesis settings

set synthesis_effort medium
