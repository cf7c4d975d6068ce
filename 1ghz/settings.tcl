# Layout settings of the 1 GHz grade, read after the base's
