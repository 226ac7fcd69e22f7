# the front end holds no macros
