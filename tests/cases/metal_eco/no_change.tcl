# Bad change: connect nothing differently
