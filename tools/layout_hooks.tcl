# estimates foretell the extraction from the platform's rules, in place of the
# layer values alone, which put the clock trees half as late again as extracted
set_extraction_rules_file -flow $platform/rcx_patterns.rules
