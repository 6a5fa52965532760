"""Reference model of the receive link layer."""
