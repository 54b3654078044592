# Wire estimates

# Estimate wires as extraction will read them
# laypnr foretells extraction from the platform's rules once they are set. With the clock wires priced as M5
# instead, the top's routed branches came out 15 to 80 ps earlier than the balance had placed them.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
