# Becalm-OCE reference model
