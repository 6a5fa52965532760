# Top, revision A: its layout starts from its own synthesis, so nothing is frozen
