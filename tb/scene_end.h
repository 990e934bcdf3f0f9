// Closing ROTATION word of a scene

#pragma once

#include <algorithm>
#include <array>
#include <vector>

#include "pg_scene.h"

namespace tb {

// Send every head one more ROTATION word, a rotation after its last one and
// after its last word, so that the lanes close and report the last rotation
// of the scene. A head that is lost by then ignores the word.
inline int end_with_rotation(const pg::SceneHeader &header, std::vector<pg::SceneEvent> &events) {
  struct HeadEnd {
    bool seen = false;
    uint64_t first_ps = 0;
    uint64_t last_ps = 0;
    uint64_t end_ps = 0;
    uint32_t first_number = 0;
    uint32_t last_number = 0;
  };
  std::array<HeadEnd, pg::head_count> heads{};
  for (const pg::SceneEvent &event : events) {
    if (event.kind != pg::EventKind::WORD) continue;
    HeadEnd &head = heads[event.head & 3];
    head.end_ps = std::max(head.end_ps, pg::word_end_ps(header, event));
    if (event.mark == pg::Mark::DROPPED || pg::WordType(event.word.field(95, 92)) != pg::WordType::ROTATION) continue;
    uint32_t number = pg::unpack_word(event.word).rotation;
    if (!head.seen) {
      head.first_ps = event.time_ps;
      head.first_number = number;
    }
    head.seen = true;
    head.last_ps = event.time_ps;
    head.last_number = number;
  }

  int added = 0;
  for (int index = 0; index < pg::head_count; index++) {
    const HeadEnd &head = heads[index];
    if (!header.head[index].present || !head.seen) continue;
    uint64_t spacing = header.bins * uint64_t(pg::channel_count) * 3125 * header.head[index].period_fs / 12 / 1000;
    if (head.last_number > head.first_number)
      spacing = (head.last_ps - head.first_ps) / (head.last_number - head.first_number);
    pg::LinkWord fields;
    fields.type = uint8_t(pg::WordType::ROTATION);
    fields.rotation = (head.last_number + 1) & 0xffffff;
    pg::SceneEvent event;
    event.head = uint8_t(index);
    event.time_ps = std::max(head.last_ps + spacing, head.end_ps);
    event.word = pg::pack_word(fields);
    events.push_back(event);
    added++;
  }
  std::stable_sort(events.begin(), events.end(),
                   [](const pg::SceneEvent &a, const pg::SceneEvent &b) { return a.time_ps < b.time_ps; });
  return added;
}

}  // namespace tb
