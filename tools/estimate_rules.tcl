# ESTIMATES FROM THE EXTRACTION RULES
# laypnr's estimates follow the rules file from here on, instead of the
# platform's set_layer_rc values. -flow keeps them in force if a platform
# script sets layer values again.
set_extraction_rules_file -flow $::extraction_rules
