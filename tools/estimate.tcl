# Wire estimates

# Have placement and global-route estimates foretell extraction
set_extraction_rules_file $::extraction_rules
