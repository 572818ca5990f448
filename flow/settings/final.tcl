# extraction
set extraction_rules rcx_patterns.rules
