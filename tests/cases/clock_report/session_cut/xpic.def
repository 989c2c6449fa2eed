# placeholder for the routed DEF: with --reports the check reads only its sha256
