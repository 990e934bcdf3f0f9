// Scene closing word

#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "../scene_end.h"

int main(int argc, char **argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: scene_end IN OUT\n");
    return 2;
  }
  try {
    pg::SceneReader reader(argv[1]);
    pg::SceneHeader header = reader.header();
    std::vector<pg::SceneEvent> events;
    pg::SceneEvent event;
    while (reader.next(event)) events.push_back(event);
    int added = tb::end_with_rotation(header, events);

    pg::SceneWriter writer(argv[2], reader.format(), header);
    for (const pg::SceneEvent &item : events) writer.write(item);
    writer.close();
    std::printf("scene_end: %s, %zu events, %d heads end with one more ROTATION word\n", argv[2], events.size(), added);
  } catch (const std::exception &error) {
    std::fprintf(stderr, "scene_end: %s\n", error.what());
    return 1;
  }
  return 0;
}
