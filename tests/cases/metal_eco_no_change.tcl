# Bad input for the metal-only ECO stage: the change moves no connection, so
# the stage must stop rather than write an unchanged block as a new one
puts "metal_eco: this change is empty"
