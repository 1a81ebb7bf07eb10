# Coverage exclusions and mutant settings, each with its reason
