design = "design.json"
reason = "release 1.3: the ENG_SWITCHED interrupt and ID revision 2 in the register block"
